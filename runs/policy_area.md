# Policy area

The policy alone was measured with `make synth-units UNITS='policy'` (yosys `synth_ecp5 -nowidelut`
with the flow's ABC script). LUT sites are LUT4 plus two for each CCU2C.

## Cause

At the start the policy held 20,633 flip-flops. Each of the eight lanes kept its own copy of the
batch (856 bits) and carried every rule through four registers (stored word, rule and two holding
stages, about 1,100 bits), so that the flags of a scan's last address were known two cycles before
its compare. That delay let the controller stop the next scan before the lanes took its batch when
the scan had met a repairable word. The comparators themselves were 17-bit subtractions, and the
prefix masks of a rule write were 64 six-bit compares, each on its own carry chain.

## Fix

The lanes now compare the words straight from the memory outputs, with flags and match registered
together one cycle later, and they share one batch. The batches sit in three banks that take turns
as scanned, older and newer batch. The lanes compare the bank named by a plain one-hot register
beside the select. A first scan's lanes take the older bank at the edge after its first read, and
the banks turn one cycle later, when the scan before has its last flags. If that scan met a
repairable word, the banks do not turn. The tainted scan keeps its bank and is repeated after the
repair, and the older batch waits in its own bank. No request enters in that one cycle.

The select register is loaded from the voted next state. Taken from the voters directly, it put a
voter in front of every comparator and ABC copied the bank select into each lane (15,116 LUT4
against 13,758 at that step). It is rewritten every cycle, so an upset in it spoils at most one cycle of
compares, like an upset in the batch data, which is not voted either.

Smaller steps: words not kept read as zero through the memories' output reset (no register, no
gate), each range end is one 16-bit compare, the prefix masks are a shift of a constant, and the
two endpoints are put in packet order after the intake select instead of before each intake.

| Policy | LUT4 | CCU2C | FF | EBR | LUT sites |
|---|---|---|---|---|---|
| before (fc9b187) | 12,976 | 2,449 | 20,633 | 64 | 17,874 |
| after | 13,566 | 2,065 | 4,498 | 64 | 17,696 |
| target | | | 5,000 | 72 | 6,000 |

The flip-flop and block RAM targets are met. The LUT target is not, and cannot be with eight lanes
each comparing one rule a cycle with eight packets. A rule against one packet takes 95 LUT4 and 32
CCU2C (159 sites) as yosys maps it, measured on one lane's rule against eight packets, so the 64
compares a cycle take about 10,200 sites. The syndromes and flags of the 32 words read a cycle take
379 LUT4 a lane, 3,032 in all. These two alone are 13,200 sites, more than twice the target, before
the bank select (1,712), the upkeep gather and decode and the controller. The specification's own
estimate of 136 LUTs a compare gives 8,700 for the compares.

We also weighed one batch register for all lanes with a rule register in each lane, instead of the
three banks. It saves the 3:1 select (about 850 LUT sites net) but adds 8 x 208 rule bits (6,150 FF
in all), and its answer comes one cycle later, 388 cycles by the count below.

## Answer time

Let `C` be the edge at which the lanes take a bank. A request written into that bank up to and
including `C` is in the batch, because the bank itself is compared. The lanes compare address 127
in the cycle before `C + 128`, the match register holds it at `C + 128`, and the answer register is
loaded at `C + 129`. A request is taken into its intake register at edge `r` and written at `r + 1`,
or at `r + 2` when the other engine's request of the same edge goes first, and a write due at
`C + 1` waits one more edge. The worst request is taken at `C1 - 1` together with one from the
other engine, finds both waiting batches full once that one is in, and enters the newer batch after
the banks turn. Its batch is taken at `C1 + 256`, its answer register is loaded at `C1 + 385`, 386
edges after its intake register, and the testbench reports 387 against its bound of 387.

Counted the same way, the design before this change reached 388 for a request that waits behind
the other engine's: its lanes took a copy of the older batch at `C`, so the batch held requests
written up to `C - 1`, and a request taken at `C - 2` behind the other engine's was written at `C`.
The unit testbench never met that case, and its worst answer was 387 both before and after.

A second copy of the unit testbench (not committed) confirms both counts. It fills the older batch
and seven places of the newer one, then offers a request from each engine in the same cycle, at
every offset from 10 cycles before to 10 cycles after the next scan's first read. The design
before answered after 388 cycles at two offsets, and at one of them answered engine 0's request
full while engine 1's request of the same cycle was taken, because the turn of the batches had
made room in between. The new design answers within 387 at every offset. It also had the order
fault, so engine 1's request now follows engine 0's when both were taken in one cycle and engine
0's was answered full. With that rule removed, the same copy failed once on the order check.

## Checks

| Check | Before | After |
|---|---|---|
| `make lint` | no warning | no warning |
| `make unit` (policy) | 16,859 passed, 0 failed, worst answer 387 | 16,794 passed, 0 failed, worst answer 387 |
| `make unit` (other seven) | all pass | all pass |
| policy planted faults (8) | caught | caught |
| `make unit-sdram` (builds no policy file) | not run | 110,483 passed, 0 failed |
| `make reftest` (model only) | not run | 5,586 passed, 0 failed |
| `make unit-flow` (builds no policy file) | 2,900 passed, 18 failed | the same 18 fail |
| `make test-short-ci` (JOBS=2) | 15 passed, age_drop a listed miss | 15 passed, age_drop a listed miss |
| `make test-four-state` | fails, alarm unknown from 6.0 us | fails the same way |

The unit testbench puts its single errors at addresses 0 and 3, so the case where a scan's last
addresses are found repairable while the next scan is already reading never occurs there. A copy of
the testbench (not committed) flipped single bits at addresses 126 and 127 eight times under full
load. The lanes met the late taint 8 times, every answer matched the reference and 10 corrections
were counted. With the bank turn left in place on a late taint, the same copy failed with 58
requests never answered.

## Timing

Placed alone with `nextpnr-ecp5 --out-of-context --placer static --no-route` and clk at 120 MHz,
the build of 9a4e05c is estimated at 55.2 and 56.2 MHz (seeds 1 and 2), against 63.0 and 89.5 MHz
for the build before. The compares now start at the memory outputs, about 4.1 ns into the cycle, and behind the
bank select. A routing attempt on the same placement still had 48,460 arcs overused after 701 s of
router1 and was stopped. The earlier build did not route either, and the fixes it named (regions
for the lanes, compares on CCU2C chains) still apply.

```
Info: Max frequency for clock 'clk': 55.24 MHz (FAIL at 120.00 MHz)
Info: [ -9771,  -8910) |+
```

Not checked: a routed build, the upset campaign, and the policy's own outputs in the four-state run,
which fails on the alarm pin both before and after this change.

## Third round

The policy was 17,682 LUT sites at 66f9e5a (13,552 LUT4, 2,065 CCU2C). Two parts dominated. The
64 comparators, one rule against one packet each, took 159 sites apiece, and every lane computed
a full syndrome for each of its four rule words, 379 LUT4 a lane.

### Syndromes

A syndrome is linear, so the syndrome of the XOR of a lane's four words is zero when all four are
clean and nonzero for a single or double error in any one of them. The lane already combined its
four words for the upkeep gather, as an OR, because words not kept read as zero. It now XORs
them, which costs the same and gives the sum, and computes one syndrome over it. Two single
errors in the same bit position of two words cancel in the sum, so the lane also computes the
parity of words 0 to 2, and the parity of the syndrome gives that of word 3. The odd words are
repaired as before, the lowest first. A sum with a nonzero syndrome and no odd word is treated as
before an even syndrome was, so the rule matches every packet as a deny.

The one case the sum misses is two or more words of one rule each holding an even number of
errors with equal syndromes, which takes at least four upsets in one rule between scrubs. A
check of each word on its own has its limit at three errors in one word.

A new testbench case flips bit 21 of words 0 and 1 of one rule and leaves the unit idle, and it
checks that the scrub scans count two corrections and restore both words. With the word parities
left out of the odd test, that case failed and every other check passed.

### Comparators on carry chains

Yosys puts no logic into the LUTs of its own carry cells, so the comparators are now built from
CCU2C cells directly. Each half-cell has a 16-bit table over its four inputs. The carry passes
where the table gives 1 and otherwise takes the table's entry at C = D = 0. A comparator is made
of four parts. Each part begins with one range end, a 16-bit compare with one bit a half, and
continues with prefix bits, one bit a half (mask, rule bit, packet bit, and a fourth input that
ANDs in the valid bit or another part's result). A packet without ports is taken as all ones
against the low ends and as zero against the high ends inside the same halves. Protocol and
ingress take six LUT4 and two halves.

The source parts share one chain and the destination parts another. A split half between two
parts gives the first part's result on its sum and a carry of 1 into the second part. The
source results enter the destination chain near its end, and the match is the AND of the two
destination results, in the LUT that already forces a match for an untrusted rule. The last
carry out of a chain is left open. Place and route puts a feed-in cell ahead of a chain whose
carry in is a constant and a feed-out cell after a carry out that is connected, and neither
shows in the synthesis count. Four separate chains each with a connected carry out cost eight
such cells a pair. Two chains cost two.

| Per pair | LUT4 | CCU2C | LUT sites |
|---|---|---|---|
| yosys's mapping, measured last round | 95 | 32 | 159 |
| chains | 6 | 67 | 140 |
| chains, with feed cells after packing | 6 | 69 | 144 |

In simulation and lint a model of the cell stands in for it (the `SYNTHESIS` branch holds the
CCU2C instance). The file also declares the cell's interface for synthesis only, because
elaboration otherwise does not know its parameters. `tests/unit/policy/match_equiv.ys` proves
with SAT that the comparator as synthesized, with the CCU2C model from yosys's cell library, is
equal to the plain match rule for every input. A wrong generate term in the low-end table made
both that proof and the unit testbench fail, and so did a split half that passed the carry on
instead of starting the next part with 1.

### Rule writes through the upkeep decoder

A rule write used to code its words with a check-bit tree of its own and chose between that and
the corrected word of a repair at the lanes' write port. Its words now enter the upkeep path at
the lane gather, while no lane keeps a word, so the gather passes them unchanged. The syndrome of
a word with zero check bits is its check bits, the correction is held off during a write, and
the repair's check-bit register takes the syndrome. A rule write now takes nine cycles instead
of six, in which no scan starts. With the correction left on during writes, the unit testbench
failed 1,923 checks.

### Results

| Policy | LUT4 | CCU2C | FF | EBR | LUT sites |
|---|---|---|---|---|---|
| before (66f9e5a) | 13,552 | 2,065 | 4,498 | 64 | 17,682 |
| shared syndrome, no copy mismatch (a06d040) | 11,937 | 2,060 | 4,497 | 64 | 16,057 |
| comparators on chains (aae189f) | 6,603 | 4,300 | 4,497 | 64 | 15,203 |
| rule writes through the upkeep decoder (7af5693) | 6,438 | 4,302 | 4,433 | 64 | 15,042 |
| two chains a pair, last carry out open (640c66f) | 6,384 | 4,302 | 4,433 | 64 | 14,988 |
| target | | | | | 12,000 |

Placed alone (`nextpnr-ecp5 --out-of-context --placer static --no-route`), the packed logic
cells (TRELLIS_COMB) are 18,720 at 66f9e5a, 16,237 at aae189f, 16,080 at 7af5693 and 15,514 at
640c66f, against 17,682 and 14,988 LUT sites counted by synthesis at the first and last. Yosys's
own 16-bit compares before this round also had a feed-in and a feed-out cell each.

The disagreement output of the voted control state is left open, which removes event bit 3 of
the policy (copy mismatch). The read-back register is loaded word by word without a shifter.

The target is not met. The 64 pairs now take 8,960 sites, and a prefix or range bit cannot take
less than a half-cell, because a half with four inputs cannot hold two bits of a masked compare
or of a magnitude compare. The 128 such bits a pair are 8,192 sites before protocol, ingress
and the chain ends. Of the other 6,000, the lanes' flags take about 270 LUT4 a lane, the bank
select 1,722 and the controller about 2,200 (first-match merge 230, upkeep correction 113, prefix
masks of a rule write 43), measured by removing the part and synthesizing again.

We weighed these and left them out:

- Two banks for the lanes with a third that moves in. Any move needs a multiplexer at the
  receiving bank, so the LUTs stay the same.
- Banks as a shift register with the compared batch always in one place. The compared bank is
  overwritten a cycle before the taint of the scan before it is known.
- A copy register for the compared batch. It saves 856 LUT4 only with two waiting banks, adds
  856 flip-flops, and a request written at the copy edge then needs its own multiplexer or
  misses the 387-cycle bound.
- Packet tables in distributed RAM addressed by the rule bits (a quarter site a bit). A table
  takes 16 cycles to write, which breaks the answer bound, and each word would need SECDED.
- Three words a rule with prefix lengths instead of masks. The mask decoders in the lanes cost
  about what the fourth syndrome did before this round, and now that syndrome is shared.

### Timing

Placement estimates alone (same command, 120 MHz asked) are 55.5 MHz at 66f9e5a (seed 1) and
52.6 and 54.0 MHz at 640c66f (seeds 1 and 2). Without routing nextpnr names no path. Its
carry arcs do not depend on a cell's table, so it may time a split half's carry out from the
part before it, up to 33 cells of carry where at most 17 carry a real path. No routed build was
tried, since none of the earlier ones converged.

### Checks

| Check | Before (66f9e5a) | After (640c66f) |
|---|---|---|
| `make lint` | no warning | no warning |
| `make unit` (policy) | 16,794 passed, worst answer 387 | 16,796 passed, worst answer 387 |
| `make unit` (other nine) | all pass | all pass |
| `make unit-selftest`, policy planted faults (8) | caught | caught |
| match SAT proof (`yosys tests/unit/policy/match_equiv.ys`) | not present | proved |
| `make test-short-ci` (JOBS=2) | 15 passed, age_drop a listed miss | 15 passed, age_drop a listed miss |

The answer-time sequencing is unchanged, and the worst answer in the unit testbench is still
387 cycles. Single requests on idle lanes now take up to 140 cycles instead of 137, because the
testbench asks them right after rule writes, which are three cycles longer.

Not checked: a routed build, the upset campaign on the netlist, and the four-state run.
