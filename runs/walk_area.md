# Aging walk and NAT pool area

Both units were measured with `make synth-units UNITS='engines.0..engine.(walk|pool)'`
(yosys 0.69, `synth_ecp5 -nowidelut`, one process a unit), which counts LUT sites as LUT4 plus
two for each CCU2C and each DPR16X4. The targets were 2,500 LUT sites and 1,500 flip-flops for
the walk and 1,200 LUT sites for the pool. The design has two of each.

## Where the area was

We first replaced one part of the walk at a time with a constant and synthesized the rest. Four
parts came to about 1,000 LUT4 or more, or held many flip-flops:

| Part | LUT4 | FF |
|---|---|---|
| notes and bounds read, 64 entries each in flip-flops, three 64-way read ports | 1,442 | 512 |
| slice buffer with four SECDED decoders and four encoders | 1,388 | 0 |
| pair check and delete, four 104-bit key compares and two key registers | about 460 | 208 |
| rebuild mark queue, 16 ports shifted through flip-flops | 200 | 256 |

The Toeplitz hash took another 480 LUT4 and 189 flip-flops. In the pool, the lowest free bit
came from a 64-step priority chain, and the check bits of a modified word from a second parity
tree over the written data.

## What changed

In the walk:
- A slot's record is loaded into a 256-bit register one word a cycle through a single decoder.
  A decision under the lock loads words 0 and 2, and words 1 and 3 only for a slot that is
  scrubbed or gets a lower bound. The register is also the write data. It is cleared in place
  for an invalidation or an expiry and takes the new bound for a lowering.
- Notes are merged one a cycle through one read port, which the lowering decision shares. A
  key's note waits in a register while an insert report is merged.
- Notes and the bounds read in a row's pass are in distributed RAM. Each 4-bit word carries
  the check bits of the (72,64) code, whose other 60 data bits are zero. The notes have room for
  two rows, and the half of the row just left is cleared behind the walk. After the row's last
  slice the walk compares notes with bounds one slot a cycle (64 cycles) to pick the slices to
  visit again. Insert reports that arrive during the rebuild pass are not noted, since the walk
  hashes those keys when it reaches their row.
- The hashed, checked and deleted keys share one register and one comparator.
- The rebuild pass marks ports straight from the slice buffer, now 16 slots deep, as the slots
  arrive. This replaced the mark queue.
- `hs_aging_walk_hash` gives the hash of `hs_toeplitz` four key bits a cycle, in 28 cycles.
- The pace counts down from `WALK_CYCLES`, with one adder instead of three.
- The lock request stays preemptible while the walk waits for the grant, because that is when
  the arbiter samples it. Before, a walk request that found its row held always queued.

In the pool:
- The lowest free bit comes from halving the word six times.
- The check bits of a written word are the stored ones, corrected when a check bit had flipped,
  plus the column of the one bit that changed.
- One adder counts taken ports both ways. The scan ends when it is back at its first word, so
  the triplicated 9-bit scan counter went.
- The word for the next state is always the one read, so a word arrives in READ, where its
  decoded form is registered for SCAN or MODIFY. No cycle was added.

## Results

| Unit | Build | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|
| walk | fc9b187 | 5,819 | 109 | 72 | 1,825 | 0 | 6,181 |
| walk | 4dbf653 | 3,246 | 84 | 96 | 879 | 0 | 3,606 |
| pool | fc9b187 | 1,479 | 43 | 0 | 350 | 2 | 1,565 |
| pool | 4dbf653 | 1,020 | 24 | 0 | 397 | 2 | 1,068 |

The channel 1 instances came to 3,627 (walk) and 1,104 (pool) LUT sites. The pool meets its
target. The walk meets its flip-flop target but misses its LUT target by about 1,100 sites.
Knock-out builds of late versions put the rest of the walk at about 600 LUT4 for the slice
buffer's decoder and four encoders, 220 for the buffer's word multiplexer, 290 for the
triplicated control word (96 bits, 32 of them the pace), 440 for the reply key and the key
register's multiplexer, and 250 for the hash. The four encoders stay because a read response
can arrive in every cycle, so all four words of a slot are written at once.

Out of context (nextpnr-ecp5 `--out-of-context --placer static --seed 1`, 120 MHz asked):

| Unit | fc9b187 | 4dbf653 |
|---|---|---|
| walk | 36 to 43 MHz (earlier record) | 57.89 MHz |
| pool | 31.68 MHz | 64.75 MHz |

```
walk: Info: 3.99 ns logic, 13.28 ns routing
walk: ERROR: Max frequency for clock 'clk': 57.89 MHz (FAIL at 120.00 MHz)
pool: ERROR: Max frequency for clock 'clk': 64.75 MHz (FAIL at 120.00 MHz)
```

The walk's critical path runs from the voted state through the note RAM read, its decode and a
compare into the next control word. The pool's runs from the block RAM output through the
decoder, which the area-oriented mapping made 15 LUTs deep, into the registered word.

## Checks

`make lint` has no warning. `make unit-flow` lost no passing check. It gave 2,900 passed and 18
failed at fc9b187 and 3,199 passed and 18 failed at 4dbf653, with the same failures. The total
moves with the walk's timing because some cases count checks per event, and in some
intermediate builds `home_slot_double_error` passed. `make test-short-ci` passes 15 cases with
`age_drop` as its listed miss, before and after. `make unit`, `make unit-sdram` and `make reftest`
pass at the end. They do not cover these two units.

The flow engine testbench leaves `table_fresh` undriven, so it never runs the rebuild pass. A
local copy that drives it (set by a table clear, cleared by `table_taken`) did run it, and
`reset_flow_nat_rebuild` passes there with both the old and the new walk. On that testbench's
one-cycle channel the rebuild took 1,178,157 cycles before and 3,340,845 after, because each
slot is now read back from the buffer. On the SDRAM the reads of 16 slots take longer than the
marks, which overlap them.

The same three RTL files were also run on a copy of b6e5757, whose flow engine testbench drives
`table_fresh` and whose `hs_tmr_reg` compares copies 0 and 1 only. There `make unit-flow` gave
3,091 passed and 6 failed against 2,849 and 6 with the old walk and pool, with the same
failures, and the rebuild took 3,340,845 cycles against 1,178,157. `make test-short-ci` passed
15 cases with `age_drop` listed, `make lint` had no warning, and the units came to 3,486 (walk)
and 1,030 (pool) LUT sites.

Two checks were written for the new parts and kept out of the repository:
- A Verilator testbench compared `hs_aging_walk_hash` with `hs_toeplitz` on 3,000 random keys
  and hash keys and found no mismatch. With the hash key bits fed in one place off, it reported
  a mismatch on the first key.
- `sat -prove` in yosys showed two properties of the pool, each in about 5 s. A word that is not
  uncorrectable decodes to data whose check bits are the corrected stored ones, and with that
  held by the registered word, every write carries `secded72_check` of its data. Dropping the
  correction of a flipped check bit broke the first, and dropping the changed bit's column broke
  the second.

## Not checked

Under the lock the walk now spends two more cycles on each slot, four more on a slot that is
scrubbed or lowered, so a slice's hold grows by 16 to 32 cycles. The 1 us limit on the hold was
not measured. The slots' hashes after the release also take longer (28 cycles a hash and four
load cycles a slot, against 15 and none), which leaves less of the 680-cycle pace spare when a
slice holds many translated flows. The pass time under load was not measured either.
`walk_give_up_limit` still fails. The walk now gives a
slice up when its row is held, but under that case's traffic it never holds a row while a packet
arrives, so no read is preempted. The rebuild pass and bound lowering were checked only in
simulation.

## Second round

The targets of this round were 2,200 LUT sites for the walk and 700 for the pool. At 66f9e5a
the walk took 3,522 LUT sites and the pool 1,030, measured as above. Both targets are missed,
and the figures below say where the rest of the area is.

### Where the area was

Knock-out builds of the walk alone (`synth_ecp5 -nowidelut` with the flow's ABC script) put
about 500 LUT4 and 24 CCU2C in the reply key, which was formed from the record in one cycle
and then chosen among three sources for the key register. The slice buffer's 4:1 word
multiplexer took 216 LUT4 on top of its 72 DPR16X4. Plain registers in place of the
triplicated control word saved 157 LUT4, and the hash unit took 256 LUT4 in context. In the
pool, plain registers saved 54 LUT4 and the lowest free bit took 65.

### What changed

- The disagreement outputs of the triplicated registers are left open. The walk's event bit 4
  and the pool's event bit 2 carried nothing else and are gone. The walk's pass event moved
  down to bit 4, which is the bit that the flow engine has always counted as `WALK_PASSES`, so
  that counter now counts passes. Before, it counted the walk's disagreements.
- Every decoder of the two units computes the syndrome as two one-hot nibbles, and each column's
  compare is an AND of two of them, so the 64 compares share 32 LUTs. The error class comes
  from a table indexed by the syndrome. `sat -prove` shows the function equal to
  `secded72_decode` for every input.
- The slice buffer is a block RAM of 64 words of 72 bits, written four words at a time and read
  one word at a time. Yosys maps it to eight DP16KD with a 36-bit write port and a 9-bit read
  port each, with no LUTs, so the word multiplexer and the distributed RAM are gone. The read
  is addressed from the next control word, since the output is registered. A slot of a rebuild
  read is loaded only once it arrived before its read was addressed. That alone made each
  rebuild read one cycle longer, so the rebuild asks for its next read in the cycle that
  decides it, and the slots meet the read in the same cycles as before. The buffer is not
  scrubbed, because a word is only read in the slice that wrote it.
- The reply key is built in the key register in two cycles. The remote end goes to the a side
  and the NAT end to the b side, and a new state, `W_REPLY`, swaps the ends when the remote one
  is greater and starts the hash. A translated primary's second hash and an expired alias's
  hash start one cycle later.
- The slice credit, the slices to lower and the give-up count are plain registers. They only
  move the walk's pace, add or skip a second visit whose decisions check every slot again, or
  change how often a read gives way to a packet.
- The pool takes the new word from one-hot groups of the target bit (eight groups of eight), so
  each data bit is one LUT, and a clear or a double error selects every bit. Its scrub position
  and the bit of a free or mark are plain registers.

### Results

| Unit | Build | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|
| walk | 66f9e5a | 3,160 | 85 | 96 | 879 | 0 | 3,522 |
| walk | open disagreement outputs | 3,100 | 85 | 96 | 878 | 0 | 3,462 |
| walk | 0911a6b | 2,733 | 91 | 24 | 879 | 8 | 2,963 |
| walk | 26dd518 | 2,700 | 91 | 24 | 841 | 8 | 2,930 |
| pool | 66f9e5a | 982 | 24 | 0 | 397 | 2 | 1,030 |
| pool | open disagreement outputs | 940 | 24 | 0 | 396 | 2 | 988 |
| pool | 0911a6b | 827 | 24 | 0 | 366 | 2 | 875 |

```
unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
engines[0].engine.walk           2700       91       24      841        8        0      2930       14
engines[1].engine.walk           2702       91       24      841        8        0      2932       14
engines[0].engine.pool            827       24        0      366        2        0       875        7
engines[1].engine.pool            817       29        0      366        2        0       875        6
```

Alone, the walk's steps came to 3,114 LUT4 with the disagreement outputs open, 3,025 with the
nibble decoders, 2,822 with the block RAM buffer, 2,715 with the reply key in two cycles,
2,725 with the earlier rebuild reads and 2,698 with three control fields kept once. The two
walks take 16 more EBR than before. In the rest of the walk, about 300 LUT4 are the four
encoders of the buffer's write port, which stay because a response can arrive in every cycle,
256 the hash, about 400 the key register and its compare, and about 130 the triplicated control
word.

### Checks

`make unit-flow` (seed 1) gave 3,307 passed and 7 failed at 66f9e5a, 0911a6b and 26dd518, with
the same failures. The log of the later two differs from that of 66f9e5a in one line only, the
count of engine event bit 9, which now pulses twice for the walk's passes where it pulsed 0
times. `make lint` has no warning. `make test-short-ci` (JOBS=2) passed 15 cases with
`age_drop` failing as listed, on 0911a6b and again on 26dd518, and `make reftest` passed 5,586
checks.

An earlier build of this round read the slot of a rebuild read one cycle later than before.
The rebuild then took 65,536 cycles longer, every later case started at another cycle, and
`home_slot_double_error` failed ("no uncorrectable read reached the engine, or the model raised
no alarm"). It passes again since the rebuild asks for its reads a cycle earlier, and every
case now starts at the same cycle as at 66f9e5a.

Planted faults:
- The buffer read addressed from the current instead of the next control word: 3,304 passed
  and 12 failed, with five new failures in `reset_flow_nat_rebuild` (wrong ports marked, two
  slots differ from the model).
- The give-up count held at 0, so the walk always gives way: 19,531 passed and 43 failed, all in
  `walk_give_up_limit` (the walk never left row 46 and left a single error unscrubbed).
- The reply key's ends never swapped: `make unit-flow` gave exactly the log of the good build.
  The testbench has no translated flow whose remote end is greater than the NAT end. So
  `sat -prove` was run on the old and the new reply key, from the record's fields, the NAT
  addresses and the ingress bit, and found them equal, and with the swap removed the proof
  failed.
- The nibble decoder was proved equal to `secded72_decode` in `sat -prove`, and with the high
  and low nibbles exchanged the proof failed. The pool's form of it, which takes its syndrome
  from outside, was proved the same way.
- The pool's new write data was proved equal to the old one for every word, operation and bit,
  except an allocation in a word without a free bit, which is never written. With the new
  value of an allocation made 0, the proof failed.

These proofs ran on copies of the logic in scratch files and are not part of the repository.

### Timing

Out of context (`synth_ecp5 -noiopad`, nextpnr-ecp5 `--out-of-context --placer static --seed 1`,
120 MHz asked), the walk of 66f9e5a reached 64.46 MHz and the walk of 0911a6b 57.94 MHz. Its
critical path now starts at the block RAM's unregistered output (4.26 ns clock to output) and
runs through the syndrome and the error class into the clear of the record register:

```
walk 66f9e5a: ERROR: Max frequency for clock 'clk': 64.46 MHz (FAIL at 120.00 MHz)
walk 0911a6b: ERROR: Max frequency for clock 'clk': 57.94 MHz (FAIL at 120.00 MHz)
pool 66f9e5a: ERROR: Max frequency for clock 'clk': 64.44 MHz (FAIL at 120.00 MHz)
pool 0911a6b: ERROR: Max frequency for clock 'clk': 74.88 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  4.26  4.26 Source slice_ram.0.7.DOB0
Info:      setup  0.29  17.26 Source record_q_TRELLIS_FF_Q_176.LSR
```

The pool went from 64.44 MHz to 74.88 MHz on the same flow. Both units are far below the
90 MHz of clk_flow. A register on the block RAM output, with the read addressed a cycle
earlier still, would take the walk's new path apart, but its next state is known only one
cycle ahead.

### Not checked

No gate-level simulation covers the block RAM's mixed port widths, because the installed cell
library has DP16KD only as a black box. The mapping is yosys's own, and simulation used the
behavioural memory. The reply key swap runs in no simulation (see above). The two walks now
use 16 of the device's 208 EBR, and together with the 160 used at 66f9e5a that is 176. The
buffer is not scrubbed in the background. Each slice rewrites its half of the buffer, so at the
default pace every word is written again within two slices (about 15 us), and no word is read
before its slice wrote it.
