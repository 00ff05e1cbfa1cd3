# SDRAM channel area

`make synth-units UNITS='sdram.0..pins.channel'` synthesizes one channel alone from a fresh
elaboration of `hs_top`. At the start a channel took 5,239 LUT sites against a target of 4,000,
and after the changes below it takes 3,913. Every step passed `make unit-sdram` and lint, and the
last one also passed the top-level CI set and the planted faults of the channel simulation.

## Cause

Most of the area was the scheduler's triplicated state. A run with the scheduler's mismatch
output tied off showed that the copy comparators alone took about 1,000 of its 2,720 LUTs, so a
triplicated bit cost about two and a half LUTs and three flip-flops. About 674 bits were
triplicated, and many of them held the same request fields several times over: the four bank
heads (41 bits each), the pick stage, the chosen access and the open access (a copy of the
chosen one), the burst counts of the rank stage, and separate counters for power-up, the
initial refreshes and the table clear.

A few smaller costs came from how the mapper met the RTL. The store's block RAM carried 58 LUTs
and 109 flip-flops of read-during-write emulation. The response link loaded its 256 data bits
through a shifted mask, one LUT a bit, and the request link's word mux let the mapper fold the
voters into every data bit (341 LUTs for a 64-bit five-way mux).

## Fix

- The bank heads are plain registers with a parity bit over the request. The store keeps every
  queued header until its entry is freed, so a head that fails its parity is dropped and loaded
  again from the store's SECDED copy. Heads are ranked on a registered check, and the activate
  is held back when the head that the access took fails in that cycle.
- The chosen and open access are one triplicated register. The pick stage keeps only its
  one-hot winner, bank and direction, and the access reads the head when it is taken. The rank
  stage keeps six pair flags instead of sixteen and no burst counts.
- One 15-bit counter serves the power-up wait, the initial refreshes (16 cycles apart) and the
  clear rows. A read token carries the 8 check bits of its address instead of the row.
- The store has `no_rw_check`, the response link loads its data words by lane, and the request
  link selects its data words by two levels of two-way muxes.
- The intake uses one SECDED encoder for the header words and the beats, since the beat code is
  the block RAM code over data and beat address. A beat keeps its check bits in store bits 48:41
  like a header word, and the second header copy is encoded again from the held header.

The triplicated scheduler state fell from 674 to about 350 bits.

| Build | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|
| start (fc9b187) | 4,983 | 110 | 18 | 3,895 | 4 | 5,239 |
| heads under parity, stages merged, store and response link | 3,941 | 100 | 18 | 2,959 | 4 | 4,177 |
| request link muxes, one intake encoder | 3,653 | 102 | 18 | 2,910 | 4 | 3,893 |
| timing changes below (e4820bb) | 3,680 | 105 | 18 | 2,938 | 4 | 3,926 |
| bank heads reset (667abe2) | 3,667 | 105 | 18 | 2,938 | 4 | 3,913 |

```
unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
sdram[0].pins.channel            3667      105       18     2938        4        0      3913       42
```

## Timing

`make sdram-timing` on four seeds, against 165 MHz on clk_sys and 120 MHz on clk_flow. The
first builds with the head parity in the take decision were slower on some seeds (126.6 MHz on
seed 2, the path from a head through its parity tree into the activate flag). The ranking now
uses a registered check, the write fetch flag is set a cycle ahead, the access fields and the
column's first slot follow the candidate while no access is open, the clear beats keep their
slot, the read path classifies a beat by table, and the request poison reaches the word register
through an OR.

| Build | clk_sys seeds 1 to 4 (MHz) | clk_flow seeds 1 to 4 (MHz) |
|---|---|---|
| start (run record "SDRAM channel timing closure") | 134.6, 128.9, 126.3, 137.0 | 133.3, 120.8, 126.1, 125.7 |
| e4820bb | 138.4, 140.4, 137.7, 146.6 | 137.3, 138.8, 132.8, 134.8 |
| 667abe2 | 144.7, 132.1, 136.8, 132.4 | 133.6, 137.8, 131.4, 139.2 |

On every seed of 667abe2 clk_sys is limited inside the request FIFO, where `hs_async_fifo`
decodes `uncorrectable` from its held syndrome halves in the cycle the word is taken, so the
spread between seeds is that path's placement.

```
Info: Critical path report for clock 'clk_sys' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source request_fifo.held_syndrome_TRELLIS_FF_Q_11.Q
Info:      setup  0.00  7.57 Source intake.word_poisoned_TRELLIS_FF_Q.M
```

Looking the error class up by syndrome in a constant table inside `hs_async_fifo`, as the
scheduler and read path do, was tried on e4820bb without committing it. It gave 143.2, 144.6,
147.3 and 134.4 MHz, and the channel fell to 3,860 LUT sites. The worst paths then run from the
DQ input registers into the read path's syndrome and error class, and from the head load stages
into the store port. That file is shared, so the change is not part of this work.

## Checks

| Test | Start (fc9b187) | 667abe2 |
|---|---|---|
| `make unit-sdram` | 110,483 passed, 0 failed | 113,471 passed, 0 failed |
| `make unit-sdram-selftest` | not run | 4 of 4 planted faults caught |
| `make test-short-ci` (JOBS=2) | 15 passed, age_drop a listed miss (40,013 ns) | the same, age_drop at 40,013 ns |
| `make unit` | not run | 8 of 8 pass (on e4820bb) |
| `make lint` | clean | clean |

- The activate decided a cycle early now has a simulation assertion: in the cycle of every
  activate the bank timer and tRRD must have run out, and a queued access must still be its
  bank's head with the entry and fields it was taken with. Letting the take ignore the bank's
  idle flag made it fail ("activate of bank 1 before it is free", timer 7), and so did taking the
  entry index one past the head ("does not match its head").
- A scratch copy of the channel testbench, not committed, flipped 4,000 random bits of the bank
  heads during traffic. Every read was answered with the right data, 2,498 upsets were counted
  and 294 activates were held back. With the parity check forced to pass, the same run returned
  wrong data (36 failed checks) and failed the assertion.
- The table clear variant of the channel testbench (`CLEAR=1`) passed on 667abe2 with the
  default seed (121,697 checks) and on e4820bb with seed 3 (120,944). On earlier builds of this work it failed
  "kind 4 marked data uncorrectable" on the default seed and seed 3. A logged run showed the
  cause in the testbench. Its single and double error check leaves a double error at slot 5 of
  its third row, and a read of that slot came before any write to it (read tag 26, first slot 5,
  14 slots), so the read was rightly reported uncorrectable.
- `make test-four-state` fails at the start and at 667abe2 alike: the alarm pin is unknown from
  6 us on, in 10,000 samples. The channel alone, elaborated the same way and run in Icarus with
  no traffic, has no unknown output at the start or at 667abe2. On e4820bb its mismatch event was
  unknown, because the unloaded bank heads reached the rank and access groups, and the heads
  are now reset.

## Not done or not checked

- clk_sys reaches 132 to 147 MHz alone over the last two builds, against 165 MHz.
- A read whose two header copies both take a double error is still never answered. Answering it
  needs the request's tag, which both copies have lost, so the flow side would have to keep its
  outstanding reads and the intake would have to report the loss by position in the stream.
- The head parity sees one flipped bit. Two flips in one head between two checks go through, as
  two flips in one bit of two copies would in a triplicated register.
- The pinned build and the netlist upset campaign were not run, and the cause of the unknown
  alarm in the four-state check was not looked for outside the channel.

## Second round

The target of this round was 2,600 LUT sites and 2,000 flip-flops a channel. At 66f9e5a a
channel took 3,553 LUT sites and 2,938 flip-flops, and now it takes 3,168 and 2,806. Both
targets are missed.

### Changes

- The disagreement outputs of every triplicated register in the channel are left open, and
  their OR trees, the scheduler's two registered stages and the event bits that carried them
  are gone: bit 10 of the clk_sys events and bit 2 of the clk_flow events. A bank head that
  fails its parity is still dropped and loaded again, but it is no longer counted, since it
  only reached the same event bit. This step alone saved 270 LUT sites.
- The fields of a read on its way in (tag, epoch, address check, slot and last flag) are kept
  once. Only the valid flag, the beat count and the drop flag of the two read tokens stay
  triplicated. The read path already holds these fields in plain registers for the rest of
  their way, and the trailer leaves it in three copies with parity.
- The intake's arrival stamp is a plain register, because it only orders the bank heads.

| Build | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|
| 66f9e5a | 3,307 | 105 | 18 | 2,938 | 4 | 3,553 |
| open disagreement outputs (e3c2e17) | 3,037 | 105 | 18 | 2,910 | 4 | 3,283 |
| read fields kept once (37075fd) | 2,929 | 105 | 18 | 2,822 | 4 | 3,175 |
| arrival stamp kept once (a410227) | 2,922 | 105 | 18 | 2,806 | 4 | 3,168 |

```
unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
sdram[0].pins.channel            2922      105       18     2806        4        0      3168       19
sdram[1].pins.channel            2924      105       18     2806        4        0      3170       18
```

Two more changes were built and dropped, because they gave nothing in the scheduler or the
read path: decoding the header and beat syndromes as one-hot nibbles (8 LUT4 more and 2 LUT4
less), and keeping the six ranking order flags once (5 LUT4 less, 2 CCU2C more).

### Where the rest is

Synthesized alone, the scheduler takes 1,359 LUT4 and 84 CCU2C, the intake 350 LUT4, the
request link 206, the read path 200 and the response link 115. The two `hs_async_fifo`
instances and the synchronizers take most of the other 700 LUT4. A build of the scheduler with
plain registers in place of `hs_tmr_reg` took 471 LUT4 and 700 flip-flops less, so each
triplicated bit there costs about 1.35 LUTs and two flip-flops beyond the bit itself. About 300
bits are still triplicated in the scheduler: queue pointers, bank timers, bus timers, the
access, the column and beat state, the refresh and initialization counters, the credits and
the head load pipeline. Most of the other flip-flops are the response link's 256 data bits and
51 trailer bits, the four bank heads (168), the head load stages (133) and the intake's two
word registers (128). Reaching the targets needs a change of structure, for instance the heads
in a small RAM with one read port for the access.

### Checks

| Test | 66f9e5a | a410227 |
|---|---|---|
| `make unit-sdram` | 113,150 passed, 0 failed | 113,150 passed, 0 failed (each step) |
| `make unit-sdram-selftest` | 4 of 4 planted faults caught | 4 of 4 planted faults caught |
| `make test-short-ci` (JOBS=2) | 15 passed, age_drop a listed miss | 15 passed, age_drop a listed miss (40,030 ns) |
| `make lint` | clean | clean |

A planted fault, the receiving token taking its fields from the pending token in every cycle,
gave 4,264 passed and 1,553 failed ("response for idle tag 3").

`make sdram-timing SDRAM_SEEDS=1` gave 144.59 MHz on clk_sys and 134.32 MHz on clk_flow, against
144.7 and 133.6 MHz on seed 1 of 667abe2, so the channel's timing alone did not move. Its
critical path now runs from the initialization counter through the activate decision into the
access fields. Seeds 2 to 4 were not run.

```
seed 1: 'clk_sys': 144.59 MHz (FAIL at 165.02 MHz) 'clk_flow': 134.32 MHz (PASS at 120.00 MHz)
```

### Not done

- Both targets are missed, by 568 LUT sites and 806 flip-flops a channel.
- `age_drop`, the listed miss of the top-level CI set, reports 40,030 ns where the record of
  667abe2 had 40,013 ns. Its figure at 66f9e5a was not measured in this round.

