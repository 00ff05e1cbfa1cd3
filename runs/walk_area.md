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
