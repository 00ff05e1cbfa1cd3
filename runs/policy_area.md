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
