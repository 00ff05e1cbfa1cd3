# Flow arbiter area

The flow arbiter (`rtl/flow/hs_flow_arbiter.sv`) was synthesized alone with
`make synth-units UNITS='engines.0..engine.arbiter'` (yosys 0.69, `read_slang`, `synth_ecp5
-nowidelut`). LUT sites count each LUT4 once and each CCU2C and TRELLIS_DPR16X4 twice. The
figures are for one arbiter, and the device holds two.

## Cause

At commit c39589f the arbiter took 45,901 LUT sites and 19,576 flip-flops against a target of
12,000 and 9,500. About 150 bits of each of the 32 contexts sat in flip-flop arrays, most of them
read at several computed indices and written by several units, so every read port was a 32-way
multiplexer and every write port a decoder and a data multiplexer on each entry. The flip-flop count
was 8,364 for the triplicated state (context state machines, lock table, recent-record tags,
in-progress list and the lock port's registers) and about 11,200 for the rest.

We counted the fine gates before LUT mapping by source line (`synth_ecp5 -run begin:map_luts` and
the `src` attribute of each cell). That count found a second cause: each register loaded one 64-bit
beat at a computed part-select offset (`words[{beat - 1, 6'd0} +: 64] <= data`), and yosys built a
shifter for each, about 10,800 fine gates in five registers.

## Fix

Per-context fields now live where one writer serves them, and each stage keeps only the fields of
the context it serves.

- The window slot of each context, its verdict fields (epoch, ingress, arrival number, direction),
  its NAT port, its key fold, its read window and its invalidated slot are in distributed RAM
  (TRELLIS_DPR16X4), a copy for each read port. Every word carries the (72,64) code of
  `hs_ecc_pkg` over the bits it uses, the other data bits being zero, and corrected or
  uncorrectable reads of a word in use are counted with the other RAM events.
- The lookup findings (hit and empty slots, their bounds, the home bound and the probe and rest
  flags) belong to the lock entry rather than the context, in a 64-row SECDED distributed RAM. A
  chain's next packet finds them in place, so the hand-over copies nothing. Rows 32 to 63 serve
  contexts that look up an alias without a lock. A row reads as cleared from the start of its
  lookup until its first write, so no writer is needed for the clearing. The scan, a recent-record
  copy and the handler are the only writers. The scan and the copy never write in one cycle, and
  the handler's write waits one cycle when it meets either. A simulation check stops the run if
  two writers ever meet on the port.
- The handler reads a context's fields once, through one port, when it takes a result or a job,
  and keeps them. The home slot of an undo step comes from the job's descriptor words.
- The lock port reads one key per stage through one key RAM port and one lock entry in its update
  stage. The key RAM holds the key alone, as the slot is in its own table. The recent-record copy,
  the feeder and the handler keep the lock entry of their context from its start.
- Register beats go to fixed words, the result and verdict queues are circular, the scanned
  response is held in place instead of copied, and the lowest-set-bit encoder uses groups of four
  bits instead of the carry chain.

The triplicated state is unchanged, as are the ordering rules of the lock port, the chains, the
recent records and the NAT alias steps. Timing of a packet can move by a cycle where the handler's
lookup write meets another writer.

## Results

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|
| c39589f | before | 44,699 | 391 | 210 | 19,576 | 6 | 45,901 |
| b11bc79 | slot, verdict fields, NAT port and fold tables | 39,781 | 391 | 374 | 16,679 | 6 | 41,311 |
| d865075 | lookup findings by lock entry, window and ECC slot tables, circular queues | 36,213 | 391 | 438 | 15,278 | 6 | 37,871 |
| 7c3f09f | fixed-word beats, one key port, one lock entry read | 33,439 | 381 | 368 | 15,279 | 6 | 34,937 |
| 092021b | encoder without carry chain, port check | 33,118 | 138 | 368 | 15,274 | 6 | 34,130 |
| c990499 | key RAM without the slot, copy keeps its lock entry | 32,917 | 138 | 348 | 15,279 | 6 | 33,889 |
| with this record | feeder and handler keep their lock entry | 32,720 | 138 | 348 | 15,289 | 6 | 33,692 |

A few lines of the report of the last run:

    unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
    engines[0].engine.arbiter       32720      138      348    15289        6        0     33692      158

Fine gates before mapping fell from 96,189 to 73,602 (commit 7c3f09f). Of these, 25,122 are the
voters and disagreement compares of the triplicated registers (2,788 bits), 7,600 are SECDED
encoders and decoders, and the rest is spread over the lock port, the recent-record searches,
the context state machines and the in-progress list, none above 1,300.

## Tests

| Test | Before (fc9b187) | After |
|---|---|---|
| `make lint` | clean | clean |
| `make unit-flow` | 2,900 passed, 18 failed | 2,900 passed, 18 failed, the same 18 |
| `make test-short-ci` (two jobs) | 15 passed, age_drop a listed miss | 15 passed, age_drop a listed miss |
| `make unit`, `make unit-sdram`, `make reftest` | not run | all pass |

The flow engine testbench at fc9b187 already had 18 failing checks in the cases that the README
lists (line rate, an alias without room, the walk's give-ups, the NAT pool after a reset or table
initialization) and in home_slot_double_error. The unit, SDRAM and reference tests do not build
the arbiter. Each commit above passed lint, the flow engine testbench with the same 18 failures and the CI
set. Two faults were planted to see the testbench reach the new structures. Without the handler's
write of the lookup row the flow engine testbench fell to 2,868 passed and 22 failed (a second
policy request for one flow and a chained packet forwarded after its alias found no room). With
the scanner taking responses in consecutive cycles the port check stopped the simulation.

## Not done

The arbiter is still about three times its LUT target and 60% over its flip-flop target. The
triplicated state alone takes 8,364 flip-flops and about 5,600 LUTs of voters and compares, so the
flip-flop target cannot be met while that state stays as it is. The registers that stage 64-bit
RAM beats (the datapath's descriptor and record, the result queue, job and held words, the
recent-record update) hold about 4,000 more. No timing run was made, and `make test-four-state`
was not run.

An uncorrectable word in one of the new context tables is counted with the other RAM events, but
the arbiter goes on with the data as read. The same fields were plain flip-flops before, where an
upset went unseen. The specification's table of double-error outcomes does not list these RAMs
yet. The planted faults show that the testbench reaches the lookup rows, but no case injects an
error into a context table.

## The other attempt

A second rework of the same file was made from the same start, moving the single-writer fields into
a SECDED register file (`hs_flow_arbiter_regfile`, a 32-word distributed RAM with a decoder per read
port) while keeping every stage's timing, so that the flow engine testbench output stayed the same
line for line. On commit b6e5757 it came to 34,232 LUT sites and 16,121 flip-flops, against 31,900
for the rework above on the same base, so it was not merged. Its planted faults showed a gap in the
flow engine testbench: a chain whose stored lookup state is out of date (the handed-over home bound
off by one, or the chain state stored only after an insert) was not caught by any case.

## Timing after the rework

The arbiter of commit 0550e1d was placed and routed alone from its unit netlist of `make synth`
(`nextpnr-ecp5 --out-of-context --placer static --seed 1`, clk at 120 MHz, 32,648 TRELLIS_COMB and
15,289 flip-flops). It routed at 27.62 MHz, against 20.53 MHz for the first engine and 120 MHz
wanted:

    ERROR: Max frequency for clock 'clk': 27.62 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source misc_reg.copy1.value_TRELLIS_FF_Q_7.Q
    Info: 5.43 ns logic, 30.77 ns routing

The worst path starts at a copy of the lock port's registers and runs through 28 LUTs of the
context state machines' next state, with routing 85% of the delay, since the design spreads over
the device. The next-state logic of the 32 contexts still fans out from the voted state, so the
timing work on this unit has not started.

## Second round

### Cause

After the first round one arbiter took 31,128 LUT sites and 15,289 flip-flops on main (commit
1b9cffd, the two-copy disagreement compare included). Counting the flip-flops by register name
in the mapped netlist gave 3,168 for the lock table, 2,112 for the context state machines and
2,016 for the recent-record tags (all three copies), then 1,062 for the result queue and about
250 each for the registers that stage RAM beats. Counting fine gates before LUT mapping by
source line showed, besides the voters and compares, a few wide multiplexers that only passed a
field through. The chain and wait events read the next state of the lock port's agent through a
32-way multiplexer of the whole context update, and the lock port's update read the row and
valid bit of the entry it was about to write back unchanged.

### Fix

- The recent-record tags are held once in flip-flops with the (72,64) check bits over the valid
  bit and the slot, and an invalid tag is the all-zero word. A tag is decoded when a copy ends.
  A tag with an error is cleared, the copy counts as a miss and the error is counted with the
  other RAM events. A write clears every tag that names its slot, so an upset that turns one
  tag into another's slot cannot leave two copies behind. The specification's section on upsets
  and review row 47 describe this.
- The key and the error flag of a packet stay in its flight entry until the handler is done
  with it, because at most two packets are fed and not finished. The result queue and the
  handler no longer copy the key. A simulation check stops the run if a result meets the
  flight entry of another packet.
- The channel's write data is chosen by the source alone, and a reply's alias words are stored
  in their record order, which removes two 256-bit selects.
- Table words narrower than 64 bits are decoded over their own columns.
- Events, the lookup pick, the response check and the key-write check read per-state context
  vectors instead of a multiplexed state. The lock port writes only the fields an operation
  changes, so the row, the valid bit, the phase, the after step and the state of the entry or
  context read by the port no longer pass through its multiplexers.
- A context's new state is the OR of the state commands that name it instead of a priority
  chain. Each command serves contexts in states that no other command serves, and a simulation
  check stops the run if two ever meet on one context.

Packet timing is unchanged: the flow engine testbench output is the same line for line as on
main.

### Results

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|
| 1b9cffd | main, before | 30,156 | 138 | 348 | 15,289 | 6 | 31,128 |
| | tags held once with check bits | 29,570 | 138 | 348 | 14,137 | 6 | 30,542 |
| | key kept in the flight entry, write data by source | 29,450 | 138 | 348 | 13,823 | 6 | 30,422 |
| 4dd44d0 | narrow table decoders, alias words in record order | 29,427 | 138 | 348 | 13,823 | 6 | 30,399 |
| | events and picks from state vectors | 28,976 | 138 | 348 | 13,823 | 6 | 29,948 |
| | lock port writes changed fields only | 28,782 | 138 | 348 | 13,823 | 6 | 29,754 |
| aa02070 | context state as an OR of commands | 28,339 | 138 | 348 | 13,823 | 6 | 29,311 |

The steps without a commit were measured in between. The gains are not additive, as ABC maps
the whole unit again each time (the OR of commands saved 83 LUT sites on one base and 443 on
another). Written as a chain of conditional ORs instead of a mask, which simulates with
fewer evaluations, it gave 29,449 LUT sites, so the mask was kept.

A few lines of the report of the last run:

    unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
    engines[0].engine.arbiter       28339      138      348    13823        6        0     29311      193

### Tests

| Test | Before (1b9cffd) | After (this record's commit) |
|---|---|---|
| `make lint` | clean | clean |
| `make unit-flow` | 3,091 passed, 6 failed | 3,091 passed, 6 failed, output the same line for line (also at 4dd44d0) |
| `make test-short-ci JOBS=2` | not run | 15 passed, age_drop a listed miss (40,013 ns), the same at 4dd44d0 |
| `make unit`, `make unit-sdram`, `make reftest` | not run | all pass (eight unit testbenches, unit-sdram 110,483 checks, reftest 5,586) |

The six failing checks are those of main: line_rate_both_directions (one), alias_no_room and
alias_full_chained_packet (two each) and walk_give_up_limit (one).

Faults were planted in copies of the design that were not committed:

- Every fourth tag written had slot bit 0 flipped while its check bits named the true slot, as
  an upset right after the write would leave it. In recent_record_replaced_in_read the packet
  took the buffered record 9 times instead of 18, ten more corrected RAM events were counted and
  all 1,068 checks passed. With the check on use also removed, two checks failed, because a
  copy was taken for the wrong slot and the table differed from the model.
- With a packet's send also counted as a feeder start, the state command check stopped the
  run at the first packet ("two state commands meet on context 0").
- With the flight entry pointer held still, the flight check stopped line_rate_both_directions
  at the second result ("result of context 0 met the flight entry of context 12"). Without the
  check the full run with the same fault had 51 failed checks in eight cases, 45 more than
  main. A first version of the
  check, which looked for a feed into an entry still queued, did not fire on this fault nor
  with three packets allowed in flight, and was replaced.

On the shared machine `make unit-flow` took about 7 minutes on main and 9 to 10 minutes on
this branch, while the load changed. Run side by side on one case, the build of aa02070 took
4 min 45 s against 4 min 10 s for one based on 4dd44d0, so the OR of commands costs some
simulation time. The testbench's limit is 600 s.

### Not done

The arbiter is still 2.4 times its LUT target and 45% over its flip-flop target. The
triplicated lock table, context state machines, in-progress list and port registers (2,116
bits, 6,348 flip-flops) stay as they are, with their voters and compares, and so do the
staging registers. The in-progress list's slots and ports are searched in parallel and guard
held packets from hanging, so they were left triplicated. No timing run was made, and
`make test-four-state` was not run.

The section "Recent records" of the specification still says that the slot tags are
triplicated. Only the section on upsets was changed in this round, so that sentence must
follow. No testbench case flips a tag bit, and the planted fault above was run on one case
only. A syndrome that names a data bit a narrow table word does not hold now counts as
uncorrectable instead of corrected, which changes the counts only for errors of three bits or
more.

## Control side, third round

### Cause

At commit 66f9e5a one arbiter took 29,252 LUT sites and 13,823 flip-flops. Counting fine gates
before LUT mapping by source line gave 10,600 for the voters of the triplicated registers and
4,235 for their disagreement compare, out of 60,358. The triplicated state was 2,116 bits.
Most of it was read by one port at a time: the holder, tail, chain count and waiting flag of a
lock entry only by the lock port's update stage, and the next context and after step of a
context only when that context releases its lock. Yet every bit had three flip-flops, a voter,
a hold multiplexer and a share of a 32-way read multiplexer. The lock of each context had one
writer and six readers, each reading through its own 32-way multiplexer. The state of each
context applied 19 commands, some from units that never issue two commands in one cycle.

### Fix

- The disagreement output of the triplicated registers is left open, as for the rest of the
  design. Event bit 10 of the arbiter, which carried it and the reply hash's disagreement, is
  now always zero. The flow engine never counted that bit.
- Fields with one writer and one reader live in `hs_arbiter_tmr_ram`, three copies of a 32-word
  distributed RAM with a voter on the read. These are the holder, tail, chain count and
  waiting flag of each lock entry (written and read by the update stage), the next context of
  each context (written when a request joins behind it, read at its release) and its after
  step. The after step is written by every finish, as it is only read at a release and a
  release always follows a finish, so the intake and the release no longer clear it.
- A context has a next context exactly when it is not the tail of its lock, so the lock port
  takes that flag from the tail it reads anyway, and the flag is no longer stored.
- The walk holds at most one lock, so its reading and preemptible flags are kept once in the
  port's registers instead of in every lock entry.
- The lock of each context is written only by the lock port and is read by six units. It has
  a triplicated RAM for each reader. In simulation `ctx_q` still shows each context's lock as
  the RAMs hold it, because the testbench looks it up there.
- Units whose commands never fall in one cycle name their context once. The key port covers
  the intake and the reply, hash and undo keys, the feeder its start and send, the handler its
  result, job and finish, and the NAT port the pool's answer and a closed pool. This takes the
  state commands from 19 to 13. A simulation check stops the run if the pool answers while a
  closed pool is served.
- A context's state and phase, a lock entry's row and valid bit, and an in-progress entry's
  slot, port and walk flag load through the clock enable of their flip-flops, so the fabric
  keeps no hold multiplexer. Each has its own `hs_tmr_reg`. A removal from the in-progress
  list clears the valid bit alone, and a walk's entry keeps no slot, since only translations
  are looked up by slot.
- The lock port needs only to know whether one or two entries are free, so the free count is
  two flags.

Packet timing is unchanged, and the flow engine testbench output is the same line for line as
on main.

An upset in one RAM copy is outvoted on every read. A copy is not rewritten by its own read,
but every word is written in the same use before it is read (a lock entry when it is taken and
at every operation on it, a context's lock at its request, its next context when another
request joins behind it, its after step at its finish), so an upset cannot outlive the use of
the entry it hit. The RAM copies carry no check bits.

The state codes were also renumbered so that the states the commands set share few one bits,
which leaves fewer terms in the OR of each context.

### Results

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|
| 66f9e5a | main, before | 28,280 | 138 | 348 | 13,823 | 6 | 29,252 |
| 9b8330d | disagreement compare left open | 26,735 | 138 | 348 | 13,822 | 6 | 27,707 |
| cbb8cac | lock links, next contexts and after steps in triplicated RAMs | 23,715 | 138 | 390 | 11,236 | 6 | 24,771 |
| 7272aec | context locks in triplicated RAMs, 13 state commands | 22,821 | 138 | 462 | 10,756 | 6 | 24,021 |
| 333e98c | clock enables, in-progress removals, free flags | 21,940 | 133 | 462 | 10,756 | 6 | 23,130 |
| dce5940 | in-progress entries by clock enable | 21,650 | 133 | 462 | 10,756 | 6 | 22,840 |
| 9b86c79 | state codes | 21,372 | 133 | 462 | 10,756 | 6 | 22,562 |

LUT sites in this table count a DPR16X4 as two, as the earlier rounds did. Commit b99feca on
main, made during this round, counts it as six, as nextpnr's packer does. Counted that way the
arbiter went from 30,644 to 24,410 LUT sites, and each step above still gains, the step of
7272aec least (462 instead of 750).

The figures of 7272aec were taken before the simulation view of `ctx_q` was added, which does
not reach synthesis. A copy that also kept the phase of its context in the recent-record copy
and the handler, instead of reading it through a multiplexer, came to 22,900 against 23,130
for 333e98c. The rework of the data paths makes the same change, so it was left out here.

A few lines of the report of the last run:

    unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
    engines[0].engine.arbiter       21372      133      462    10756        6        0     22562      127

Fine gates before mapping fell from 60,358 to 43,636. Of these, 5,760 are the voters, about
6,600 the SECDED encoders and decoders, about 5,000 the recent-record tags and their searches
and 1,564 the state decode of the 32 contexts. The triplicated flip-flops are 1,098 bits in
83 registers (`flow/check_tmr.py` on the unit's netlist finds three copies of each), against
2,116 bits before, and the triplicated RAMs take 114 DPR16X4.

### Tests

| Test | Before (66f9e5a) | After (9b86c79) |
|---|---|---|
| `make lint` | clean | clean |
| `make unit-flow` | 3,307 passed, 7 failed | 3,307 passed, 7 failed, output the same line for line (each commit) |
| `make unit-flow UNIT_FLOW_SEED=2` | 3,281 passed, 7 failed | 3,281 passed, 7 failed, the same line for line (dce5940 and 9b86c79) |
| `make test-short-ci JOBS=2` | 15 passed, age_drop a listed miss | 15 passed, age_drop a listed miss (40,030 ns) |
| `make test-four-state` | fails, a listed miss (alarm unknown from 6 us) | fails the same way, run log the same line for line |

The seven failing checks of seed 1 are those of main: line_rate_both_directions and
row_fairness_chain (one each), alias_no_room and alias_full_chained_packet (two each) and
walk_give_up_limit (one). Commit 9b8330d was run together with cbb8cac.

Faults were planted in copies of the design that were not committed, each run on one case
unless stated:

- With the chain flag taken as the agent being its lock's tail, instead of not being it,
  two_flows_one_row failed three checks (25 descriptors without a verdict after 40,000
  cycles) and two_first_packets_one_flow, which ran after it, one.
- With the handler's lock read at the lookup context instead of its own, chain_after_insert
  failed 34 checks (the chained packets dropped with reason 9).
- With lock rows that are never cleared at a release, two_flows_one_row and
  two_first_packets_one_flow failed three checks each, both on time-outs.
- With copy 0 of every triplicated RAM written inverted, the whole seed 1 run gave the output
  of main line for line, so one wrong copy is outvoted.

### Not done

The arbiter is still about twice its target of 10,000 to 12,000 LUT sites. On the control
side the state decode of the contexts, the 13 state commands and their OR in each of the 32
contexts, the lowest-bit pickers and the row compares of the lock port remain, each a few
hundred LUTs. The context flags (the first-packet answers, the NAT port flags, the error and
held flags, 17 bits a context in plain flip-flops) were left as they are, as were the data
paths' staging registers, decoders and recent-record tags.

The triplicated RAMs carry no check bits, while the specification asks for SECDED on every
RAM word. The case for triplication is above. Check bits on every copy would take about 108
more DPR16X4 and 27 narrow decoders, which we estimate at about 1,000 LUT sites counted as in
the table above (not measured). The specification's section on upsets and its description of the lock table must
say which fields sit in these RAMs.

No timing run was made. A read of a triplicated RAM is a distributed RAM read, a select of its
two halves and a vote, which lengthens the lock port's update stage by about one LUT level.
No testbench case flips a bit of a RAM copy, so only the planted fault above shows the vote
at work.

## Data side, third round

This round worked on the data side of the arbiter (contexts' data, RAMs, recent records, the
scanner, feeder and handler, and the context tables), while the control side was reworked apart.
LUT sites below count a CCU2C as two and a DPR16X4 as two, as `flow/unit_table.py` did at
66f9e5a. Counted as nextpnr packs them, a DPR16X4 fills six, and that figure is given too.

### Cause

At 66f9e5a one arbiter took 28,280 LUT4, 138 CCU2C, 348 DPR16X4, 13,823 flip-flops and 6 EBR,
29,252 LUT sites (30,644 with six a DPR16X4). Two copies of the unit with a structure cut out
showed where the data side goes: without the recent records (no search and no update) it came
to 24,165 LUT sites, and with every SECDED encoder and decoder of the unit reduced to nothing
to 25,145. Counting fine gates by source line then pointed at the recent-record tags. Each tag
bit had a LUT of its own for its clear and load, the end of a copy read a whole tag through a
32-way multiplexer to decode it, and the write's search and the lookup's search compared every
tag's slot separately. The three block RAMs had read-first bypass registers and multiplexers
(432 flip-flops) that yosys adds for a read and a write in one process. The slot table had six
read ports and the lookup records three, each with its own copy and decoder, although the scan
uses only the home slot's place in the row and the NAT port's answer only the slot that its
insert will take.

### Fix

- A tag is cleared through the flip-flops' synchronous reset and loaded through their enable,
  with the same priority as before, so a tag bit needs no LUT.
- The context, record and recent-record RAMs carry `no_rw_check`. The context and record RAMs
  never read a word in the cycle it is written, and a simulation check stops the run if they
  do. A recent-record copy can meet the update of its entry (its tag is cleared then), and a
  beat read as it is written spoils the copy.
- One set of slot compares a tag serves, in this order, a write that the channel takes, the end
  of a copy and the lookup's search. A lookup waits a cycle when a write is taken or a copy ends.
  A copy's tag is checked against the check bits that its slot must have, and by whether the tag
  was cleared or loaded while the copy ran. A tag that changed otherwise is an upset, and it is
  cleared and counted as a corrected RAM event, single or double, as the tag is never used.
- Recent-record words are only checked. A word with an error spoils the copy, which then reads
  the table, and the record RAM takes the words with their own check bits.
- The scan reads a table of home places (6 bits) instead of the slot table, and the NAT port's
  answer reads a table of primary slots written when the handler takes the result that asks for
  the port. The lookup records keep two read ports.
- The key fold that filters the recent-record search is 8 bits instead of 16, as a copy checks
  the whole key.
- The phase of a copy's context and of a job's context are kept in registers at their start.
- The scanner's copy of the keys sits in block RAM (4 EBR, 32 words of 120 bits). Its read was
  already a cycle ahead of the compare, and the word stays on the RAM's output until the next
  read. A simulation check stops the run if a read that is used meets a write of its word.
- The lookup's fold and slot share one SECDED word in block RAM (1 EBR), read with the pick of
  the context to look up, which is made a cycle ahead. The slot table keeps three read ports.
- The primary slot for the NAT port's answer is read from block RAM (1 EBR) as the pool takes
  the request, ahead of the answer. Each of these reads has a simulation check like the keys'.

A LUTRAM copy of each context's lock for the data side's four reads saved 290 more LUT sites
(six a DPR16X4) but broke home_slot_double_error, record_double_error and address_error: the
inserts of the flows that flush the recent records did not reach memory. A simulation compare
of every used read against the voted lock found no difference, the cause was not found in the
time, and the change was left out.

### Results

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites | six a DPR16X4 |
|---|---|---|---|---|---|---|---|---|
| 66f9e5a | before | 28,280 | 138 | 348 | 13,823 | 6 | 29,252 | 30,644 |
| | tags by reset and enable | 27,516 | 138 | 348 | 13,823 | 6 | 28,488 | 29,880 |
| 72161a2 | block RAMs without bypass | 27,265 | 138 | 348 | 13,362 | 6 | 28,237 | 29,629 |
| | shared compares for the copy check | 26,990 | 138 | 348 | 13,364 | 6 | 27,962 | 29,354 |
| | checked recent records, home and primary tables | 26,544 | 138 | 322 | 13,364 | 6 | 27,464 | 28,752 |
| | lookup search on the shared compares | 26,217 | 138 | 322 | 13,364 | 6 | 27,137 | 28,425 |
| 0e56cbd | 8-bit fold, phases in registers | 25,766 | 138 | 318 | 13,114 | 6 | 26,678 | 27,950 |
| 0e5e911 | scanner's keys in block RAM | 25,550 | 138 | 258 | 13,009 | 10 | 26,342 | 27,374 |
| e8df035 | lookup's fold and slot in block RAM | 25,524 | 138 | 236 | 13,009 | 11 | 26,272 | 27,216 |
| f3ea6dc | NAT port's primary slot in block RAM | 25,246 | 138 | 222 | 13,004 | 12 | 25,966 | 26,854 |

The steps without a commit were measured in between. A few lines of the report of the last run:

    unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
    engines[0].engine.arbiter       25246      138      222    13004       12        0     25966      129

### Tests

| Test | Before (66f9e5a) | After |
|---|---|---|
| `make lint` | clean | clean |
| `make unit-flow` (seed 1) | 3,307 passed, 7 failed | 3,307 passed, 7 failed, output the same line for line at every commit of this round |
| `make unit-flow UNIT_FLOW_SEED=2` | 3,281 passed, 7 failed | 3,297 passed, 7 failed, the same failing checks (at 0e5e911 and f3ea6dc) |
| `make test-short-ci JOBS=2` | 15 passed, age_drop a listed miss (the figure given for 66f9e5a, not run again) | 15 passed, age_drop a listed miss (40,030 ns), at 0e5e911 and at f3ea6dc |

The seven failing checks are those listed for 66f9e5a: line_rate_both_directions,
row_fairness_chain, alias_no_room and alias_full_chained_packet (two each) and
walk_give_up_limit. With seed 2 the passing count moves with the timing of the run, and no
check that passed before fails. `make unit`, `make unit-sdram` and `make reftest` do not build
the arbiter and were not run.

Faults were planted in copies of 0e5e911 that were not committed, each run on one case:

- The lookup's search given the last copy's slot instead of its own, so the shared compares no
  longer serve it: recent_record_replaced_in_read failed its sweep check ("0 hits, 31 reads",
  18 hits and 13 reads without the fault).
- The primary-slot table written with the lookup's hit slot instead of its empty slot, so the
  in-progress list names the wrong slot: alias_full_chained_packet forwarded the chained packet
  with NAT port 1024 although the alias found no room, two failing checks more than without the
  fault.

### Not done

The arbiter is still 2.2 times the 12,000 LUT sites it should come to. The data side left is spread thin: the SECDED
decoders and encoders (about 4,000 LUT sites before this round), the 256-bit multiplexers of the
channel's write data, the handler's record, the record and context RAMs' write data and the
result queue, and the recent-record search. The lock port's own key decode (about 300 LUTs) and
the voters stay with the control side.

The six new EBR and the six before are not scrubbed. A context's words are rewritten by its
next descriptor, so an idle context can keep an upset for longer than 100 ms. The scanner's key,
the lookup's slot and fold and the NAT port's primary slot are now decoded after the block RAM,
in the cycle of their use, which lengthens those paths. No
timing run was made, and `make test-four-state` was not run. With an 8-bit fold a tag of
another flow in the window passes the search once in 256 instead of once in 65,536, and its
copy then fails the key check and the packet reads the table. The new tables start with the
simulator's random values, as the testbench zeroes only the tables it knows by name, and a read
of them is counted only after its word is written.

## Check bits on the triplicated RAMs

### Cause

At integ-3 (84bcb4c) the lock links of each lock entry, the next context and after step of each
context and the lock of each context sat in triplicated distributed RAMs without check bits,
while every RAM word must carry the (72,64) SECDED code. The arbiter took 18,684 LUT4, 133 CCU2C,
324 DPR16X4, 9,937 flip-flops and 12 EBR, 20,894 LUT sites with six a DPR16X4.

### Fix

- Every copy of `hs_arbiter_tmr_ram` stores the data and its check bits. The upper data bits
  are zero, as in the other narrow words, and the check bits that no data bit in use reaches
  are not stored. That leaves 6 check bits over the 16 bits of a lock entry's links, 5 over a
  5-bit context index and 4 over a 3-bit after step.
- Each read port votes the three copies bit by bit and decodes the voted word once, over the
  stored columns alone. A syndrome naming a bit the word does not hold is uncorrectable.
- The five RAMs of the context locks share their write, so they are now one instance with five
  read ports and one encoder. Yosys still builds a copy of each RAM for each read port.
- A read counts toward RAM events 8 and 9 only in the cycle its word is used: the lock entry
  in the update stage of a release or of a request that found the row, the next context at a
  release that is not its lock's tail, the after step at every release of a context, and a
  context's lock at the release, the lookup, a scan of a locked phase, the feeder's start and
  the handler's start.
- An uncorrectable read raises event 9, which drives the alarm, and the arbiter goes on with
  the voted word as read. This is a double error in control state.

The words are not scrubbed by a walk. Each is written before each use, so an upset lasts at
most until its entry is next taken. A lock entry's links are written when a free entry is
taken and at every operation on it, a context's next when another request joins behind it, its
after step at every finish, and its lock at every request it wins or queues on. A lockless
alias lookup never reads its context's lock.

### Results

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR | LUT sites |
|---|---|---|---|---|---|---|---|
| 84bcb4c | integ-3, before | 18,684 | 133 | 324 | 9,937 | 12 | 20,894 |
| 656e34b | check bits on every copy, voted reads decoded | 19,036 | 136 | 378 | 9,937 | 12 | 21,576 |
| 42525df | decoders by column bits and syndrome weight | 18,664 | 139 | 378 | 9,937 | 12 | 21,210 |

LUT sites count a CCU2C as two and a DPR16X4 as six. The 54 DPR16X4 are the third column of
each 10-bit copy and the wider lock links and after steps (324 LUT sites), and the remaining 358
are the eight decoders, the voters of the check bits and one encoder for each of the four RAMs.

To win part of it back, every decoder of the arbiter now finds the bit to correct without a full
compare of the syndrome. A syndrome equals a column exactly when it has the column's weight and
all of the column's bits, so each data bit takes an AND of its column's three (or five) syndrome
bits and a weight flag shared by the word. The context, record and low key words, which used
the full decoder of the package, go through the arbiter's narrow decoder with all 64 columns,
which gives the same results. Counting fine gates before LUT mapping, the narrow decoders' bit
compares had been 1,318 of 40,563. The last step saved 372 LUT4, and the unit is 316 LUT sites
above integ-3.

    unit                             LUT4    CCU2C  DPR16X4       FF      EBR      DSP LUT sites  seconds
    engines[0].engine.arbiter       18664      139      378     9937       12        0     21210      108

### Tests

| Test | Before (84bcb4c) | After |
|---|---|---|
| `make lint` | clean | clean |
| `make unit-flow` (seed 1) | 3,307 passed, 7 failed | 3,319 passed, 7 failed (656e34b and 42525df) |
| `make test-short-ci JOBS=3` | not run at 84bcb4c | 15 passed, age_drop a listed miss (40,030 ns), at 656e34b and 42525df |

The seven failing checks are those of integ-3. Up to the new cases the run log is the same line
for line. The new case lock_ram_errors upsets a context's lock word and its lock entry's links
while the packet waits for the policy: a data bit in one copy (no event), the same data bit in
two copies (3 corrected reads) and two check bits in two copies (3 uncorrectable reads), and the
packet is forwarded each time. The packet reads the two words at most four times, so the case
expects one to four events. The RAM copies start with the simulator's random values, and the
other cases counted exactly the RAM events they counted before, so no counted read met a word
that was never written.

Faults were planted in copies of the design that were not committed (656e34b for the first two,
42525df with the final bounds of the case for the third), each run on lock_ram_errors alone:

- With the decoder taken out (the voted word used as read, no event), lock_ram_two_copies
  counted no event and left two slots of the table different from the model, and the next case
  timed out.
- With the vote taken out (copy 1 read alone), lock_ram_one_copy counted 3 corrected reads
  where none were expected.
- With every read counted, used or not, the three cases counted 753, 1,173 and 640 events, most
  of them uncorrectable reads of words that were never written.

### Not done

No timing run was made. The lock port's update stage now reads a context's lock, decodes it,
reads the lock entry with it and decodes that, and encodes the new links for the write, about
eight LUT levels more than before in a unit that routed far below its clock. An upset in a
word that is not in use is never counted, because the word is rewritten before it is next read. The
full decoder and the beat decoder of the SECDED package could find their bit the same way, which
was not tried outside the arbiter.

## Timing after the third round

The arbiter of commit 84bcb4c (both sides of the third round, before the check bits) was placed and
routed alone from its unit netlist of `make synth`, as before (`nextpnr-ecp5 --out-of-context
--placer static --seed 1`, clk at 120 MHz). It packs to 21,072 TRELLIS_COMB, 9,937 flip-flops, 324
RAMW and 12 EBR, and routed at 28.05 MHz against 27.62 MHz after the first round:

    ERROR: Max frequency for clock 'clk': 28.05 MHz (FAIL at 120.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source ctx_entry[22].ctl_reg.copy2.value_TRELLIS_FF_Q_2.Q
    Info: 5.97 ns logic, 29.68 ns routing

The worst path starts at a context's voted state, passes 30 LUTs and ends at an address input of
the fold table's distributed RAM. Routing is 83% of it. The area work moved logic around but did not
shorten the context state machines' next-state cones, so the unit stays a quarter of its clock. The
check bits added since put about eight more LUT levels into the lock port's last stage, which was
not timed.
