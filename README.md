# horseshoe-fw

A four-port gigabit stateful firewall and source NAT for an aircraft network gateway, on the
Lattice LFE5U-85F (grade 8, CABGA756), written in SystemVerilog. Every IPv4 frame is hashed on
its five-tuple, its 32-byte flow record is read from one of two SDRAM channels (2M slots in
all), updated by a TCP-state and timer datapath and written back before the frame is
forwarded or dropped. First packets meet a 1,024-rule policy, each port has a flood guard,
control state is triplicated and every RAM word carries SECDED.

The design is described in `doc/specification.rst`, its pins, registers and observable
behaviour in `doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Test command

```
make test
```

`.ci/run` installs the Debian packages it uses and runs this command with an empty HOME. It
needs the tools of the `chip` machine image on PATH (yosys 0.69 with read_slang, nextpnr-ecp5
0.11, ecppack, Verilator 5.046, Icarus Verilog 13). `make test` builds the reference model, then
runs the simulation steps below side by side (`JOBS`, default 12, sets how many steps and how many
top-level cases run at once, and each step's output is printed in one piece when it ends), and
synthesis with packing and the flow checks beside them in a second make whose output is printed at
the end. Every step runs to its end, and any failing step fails the run. On a machine shared with
other work, `JOBS=3 TB_JOBS=3` keeps the load down:

| Step | Target | What it checks |
|---|---|---|
| Lint | `lint` | Verilator `-Wall` over the whole design, no warning allowed |
| Reference model | `ref-check`, `reftest` | model formats against the RTL package, stress of table invariants, unit tests written from the specification |
| Unit testbenches | `unit`, `unit-sdram` | SECDED codes, TMR registers, synchronizers, crossing FIFO, configuration handshake, pointer link, flood guards, flow datapath, policy and the SAT proof of its compare, register bus and counter block, a port's verdict path, descriptor crossing and transmit side, SDRAM channel with its intake reset alignment |
| Flow engine cases | `unit-flow-cases` | chosen cases of the flow engine testbench, started from a fresh table, a failure waived only when every failure line matches an entry of `tests/cases/flow_known_misses.list` within its bounds |
| Testbench models | `tb-selftest` | PHY, SDRAM and SPI models each fail on a planted fault |
| Top-level testbench | `test-short-ci` | short cases of the whole design against the reference model, a failure waived only as `tests/cases/known_misses.list` names it (failure line, count and figure bound, read by `tests/tb/known_misses.py`) |
| Pins | `pins` | every top-level port on its planned ball, bank and I/O standard, every clock at the specification's frequency |
| Planted bugs | `mutation` | each row of `tests/mutation/table.csv` is caught by its check |
| Synthesis and packing | `pack-ci` | whole design synthesized, TMR copies counted, packed for the LFE5U-85F; a design over the device's size is reported as a listed miss |
| Flow checks | `fpga-checks` | the pin, TMR (distinct flip-flops a copy), RGMII receive delay, timing and utilisation checks each fail on a planted fault |

Longer runs are make targets outside CI: `make model` (Murphi protocol models), `make sched`
(bank scheduler cycle model), `make test-long`, `make test-four-state`, `make unit-flow`,
`make synth`, `make pack`, `make unit-timing` (chosen units placed and routed out of context, see
`mk/fpga.mk`), `make pnr` (whole-design place and route), `make bit`.

## Status

Figures below come from commit 29fbf5e (the run of `make test` after the descriptor took both
pairs' NAT addresses, the rebuild pass took its scrub and the simulation steps were run side by
side, 19.5 minutes on a machine shared with other runs) unless a row names another record or
commit. Unit timing figures come from the out-of-context runs recorded in `runs/`, the latest
from `make unit-timing`. The design is complete as RTL and runs end to end under the self-checking
testbench, but after three rounds of area work it still needs 130.2% of the device's LUT sites, so
the whole design has not been placed and no clock has a routed figure. Fitting the device is the
target that three rounds have now missed; its best figure and what limits it are in the first open
row. The main work left is area, then timing.

### Met

| Item | Result | Where |
|---|---|---|
| Specification, interface, review table | committed, 51 review rows | `doc/` |
| Murphi models of the flow engine's ordering protocol | both pass at 732b6f3, after the guard was put before the policy, with the state counts of 9b36247 (message model 879,565 states in 37 s, pipeline model 3,373,506 states in 180 s, the one-row cut 945,118 in 58 s), seven planted faults caught | `runs/murphi.md` |
| Bank scheduler cycle model, three mixes at 64-byte frames | bus use 58.3%, 63.2% and 47.7% against 70% usable | `runs/scheduler.md` |
| Reference model and its tests | 5,607 checks pass, 339,024 format and stress checks pass | `make reftest`, `make ref-check` |
| Unit testbenches | all pass (SECDED, TMR, synchronizers, FIFO, configuration, pointer link, guards, datapath, policy and its compare proof, register bus, counter block, port verdict path, descriptor crossing and transmit side, SDRAM channel with the intake reset alignment check). All 54 planted faults were caught by `make unit-selftest` run as a whole at 732b6f3 and again at 3aa72e7 (the RTL and testbenches of 29fbf5e), 30 and 39 minutes on the shared machine | `make unit unit-sdram unit-selftest` |
| Top-level testbench, CI set | all 35 cases pass, among them frames at the 12-byte gap after short frames, runts and other dropped frames, two ports sharing one overloaded egress, rule operations across flow and bus domain resets, MAC, NAT address and inside-port changes in traffic, a flow reset at full load with rows shared by busy flows, the counter events, a sys reset just after a walk ACTIVATE, RXC starting after the board reset, answered ARP requests beside reorder scrubs, a packet of a translated flow arriving on the other pair while NAT_ADDR changes, and the rebuild pass scrubbing a record and invalidating a slot | `make test-short-ci`, `runs/config_change_cases.md`, `runs/engine_fault_cases.md`, `runs/integration_config_and_resets.md`, `runs/cross_pair_nat.md`, `runs/rebuild_scrub.md` |
| Flow engine cases in CI | all 12 pass, the two undo cases among them now that the model deletes as the engine does, and cases for NAT settings behind waiting packets, reserved entries, the rebuild pass beside packets and its scrub under the row lock, the guard before the policy and NAT_EMPTY counted during the rebuild | `make unit-flow-cases`, `runs/flow_defect_cases.md`, `runs/walk_rebuild_pace.md`, `runs/counter_events.md` |
| Whole-design synthesis | 106,129 LUT sites over the units, 971 triplicated registers (7,115 bits), each copy in flip-flops of its own | `make synth`, `runs/pnr.md` |
| Flip-flops and block RAMs | 63,062 of 83,640 flip-flops (75.4%) and 204 of 208 block RAMs after packing | `make pack` |
| Pin plan | 191 ports on their planned balls, banks and I/O standards checked, 10 clocks at the specification's frequencies, every RGMII receive pin through a DELAYG into its IDDRX1F | `make pins`, `doc/interface.rst` |
| Planted bugs | 5 of 5 caught (pin standard, SECDED loop bound, ACK edge, pin location, clock frequency) | `make mutation` |
| Four-state reset check | passes at 3aa72e7 (the RTL of 29fbf5e) and at c35266c (732b6f3 with the SDRAM channel's reset synchronizer given the zero start the device gives it; it failed at 732b6f3 with the SDRAM pins unknown), and at e4d0282 after three RAMs read before they are written were given their zero start. The check covers idle pins only: no SPI traffic, no frames, and it ends before the SDRAM power-up wait | `make test-four-state` (107 to 109 minutes on the shared machine, most of it the Icarus compile), `runs/four_state.md` |
| CI time | `.ci/run` on clean checkouts of abb3c0f and 32a204e passed in 10.5 and 11.9 minutes against the 20 aimed at, with the simulation steps side by side and 12 top-level cases at once (31 minutes at 0405066 with the steps in order), on the shared machine at a load of 2 to 13 | `.ci/run`, `runs/ci_time.md` |

### Open

| Item | State | Limited by |
|---|---|---|
| Fit on the LFE5U-85F | packed 108,924 TRELLIS_COMB (130.2%; 129.9% at 50953b3, 129.0% at 9b36247, 128.8% at e4d0282, 165.4% before the third area round, 221% before the first), missed by three area rounds | each flow arbiter is 21,584 to 21,697 LUT sites at 29fbf5e (plan 5,000), mostly its 32 context state machines, lock table and in-progress list with their voters, SECDED codecs and staging registers; the policy is 14,995 (plan 5,200) because eight lanes compare every rule with eight packets, 64 compares a cycle at half a carry cell a bit; a port is 5,057 to 5,072 (plan 4,000); the register bus 5,879 (plan 4,500), of which the triplicated configuration copies were 3,738 flip-flops and 1,246 voters at 9b36247. A stand-in probe shows that a design at 75% of the LUT sites routes without the floorplan but not in a working day with it, so the target for routing is well under 75%. Per-unit figures are in `runs/pnr.md` |
| Place and route, every clock, seeds | not run on the whole design, which does not fit. A probe at 66f9e5a with stand-in arbiters and policy (75%) went through `make pnr` with the floorplan in 4 hours: clk_sys 64.1 MHz, clk_flow 50.1 MHz, the receive clocks 81.3 to 94.5 MHz, clk_bus 51.1 MHz (meets 50), every copy in its region. Without the floorplan it routed in 43 minutes at 68.2, 53.0, 95.7 to 99.7 and 51.1 MHz. Routing is about three quarters of each worst path | `runs/pnr.md` |
| Floorplan of the triplicated copies | the script places every copy itself in bands two tiles wide, fixed. On the 75% probe the static placer finished in 10 minutes and `flow/check_regions.py` passed on the routed result, but the floorplan added 45% of wire and made routing eight times longer; router2 diverged. The flow arbiter's triplicated RAM copies are not placed in regions at all | `runs/pnr.md`, `runs/floorplan.md` |
| Unit timing alone (target a third over the clock) | at 29fbf5e from `make unit-timing` (seeds 1 and 2, the port also 3): port rgmii_rxc 117.0 to 129.4, clk_sys 120.4 to 123.0 and clk_flow 120.7 to 125.9 MHz against 165, 165 and 120, one port seed not converging in the placer; aging walk 52.1 to 52.3 MHz and SDRAM channel clk_sys 122.1 to 125.0 against 165, clk_flow 135.9 to 139.3 against 120; flow datapath 122.5 to 125.3, which meets 120 (`runs/unit_timing.md`). Earlier scratch-script runs: datapath 122 MHz and guards 127 to 128 MHz meet 120 MHz; port clk_sys 125 to 136, rgmii_rxc 119 to 129 and clk_flow 128 to 131 MHz (seeds 1 and 3) against 165, 165 and 120; SDRAM channel clk_sys 143.1 and 143.5 MHz against 165, clk_flow 135.9 and 134.6 against 120 (seeds 1 and 2, after the reset mends); policy placement estimates 52.6 to 54.0 MHz; aging walk 59.3 to 60.7 MHz (seeds 1 to 3, after the rebuild pace) and NAT pool 74.9 MHz alone against 120; the arbiter 27.6 MHz alone before the third area round, not timed since | voted state fanning out to wide logic, routing 60% to 80% of each path; records in `runs/` |
| Flow engine unit testbench | run to its end with seed 1 at 3aa72e7 (the RTL and testbenches of 29fbf5e) in 67 minutes: 5,689 checks passed and 3 failed, the same three as at 732b6f3 (5,656 passed). One flow offered every 12 cycles is accepted every 20.4 cycles (160 packets in 3,265 cycles), the walk gives no slice of row 30 up although packets for the row arrive during its reads, and in row_fairness_chain 29 packets of one flow overtake a waiting second flow. A run is repeatable for its seed (`UNIT_FLOW_SEED`, default 1) | `make unit-flow`, `runs/flow_engine_testbench.md` |
| Flow engine testbench's planted faults | `make unit-flow-selftest` was not run after the new expectations were added; each planted fault reruns the whole testbench, about an hour | machine time |
| Release runs | not done: long Verilator runs at the stated rates, line coverage, the upset campaign on the netlist, smoke test on the netlist, four seeds, bitstream | fit first |
| Hold timing | unchecked: nextpnr-ecp5 has no hold analysis | |
| RGMII timing budget | transmit closes with 0.4 ns setup and 0.2 ns hold at the PHY; receive setup closes with at least 0.62 ns, receive hold only for an RXC insertion delay up to 1.68 ns against an assumed 1.0 to 3.0 ns, after the DELAYG in SCLK_CENTERED. Every figure but the IDDRX1F's and the 39 taps is assumed | the PHY's and the grade 8 data sheet's figures for a centred receive interface, which were not found; nextpnr gives no I/O timing. Interface, "RGMII timing", `runs/check_hardening.md` |
| Clock crossings in routed delays | `flow/check_timing.py` lists them from a routed report of the real design; none exists yet | fit |
| Fallback image and flash layout | specified, not built | |
| RST-rate statistic of the flood guard | not started: due after the first release | |

### Known issues

- The design does not fit the device (see above). CI packs it and reports the utilisation as a
  listed known miss instead of failing.
- A port's receive ring passes its committed and released pointers to the other clock by a toggle
  handshake (`hs_pointer_link`). A reset of the sending side clears its held copy at once, so a
  transfer in flight at that moment can hand the other side one value that was never written, until
  the next handshake a few cycles later. The Gray-coded crossing it replaced had the same exposure at
  a reset, and a worse one at every frame.
- The policy answers within 387 clk_flow cycles (4.30 us) with no slack left. Any register added
  between a lane match and the answer breaks the bound. The policy's bank select register is a
  plain register rewritten from the voted state every cycle, so an upset lasts one cycle.
- A read request whose two header copies both take a double error in the SDRAM channel is never
  answered, and its lock would never clear. The channel alone cannot answer it, because both
  copies have lost the tag.
- The SDRAM bank heads are under parity rather than triplicated, so two flips in one head between
  checks are not seen.
- RAM-corrected and uncorrectable events of several RAMs in one clock domain in the same cycle are
  counted once.
- Upsets of triplicated registers are masked but not counted (review row 48). STATUS bit 13 and
  counter 0x0304 read 0.
- The flow arbiter keeps its lock links, next contexts, after steps and each context's lock in three
  distributed RAM copies with check bits, a voted read and one decoder. The floorplan does not place
  these copies in separate regions (review row 49), and an uncorrectable read of one of them is
  counted and raises the alarm while the arbiter goes on with the voted word.
- Registers that hold data are no longer triplicated (review row 50): the SDRAM read tokens' fields,
  the intake's arrival stamp, the ports' time and byte counts and some of the walk's counters. An
  upset of a token's tag hands a response to the wrong context, and a time upset shifts the age of
  the frames then in flight.
- The flow arbiter's twelve block RAMs have no background scrub, so an idle context's words can keep
  an upset for more than 100 ms. The ports' descriptor and verdict queues, the SDRAM FIFOs and the
  walk's slice buffer have none either, but their words are rewritten within microseconds.
- A policy lane checks its four rule words through one syndrome over their XOR and a parity of each
  (review row 51). Errors that cancel need at least four upsets in one rule between scrub passes.
  Rule writes take 9 cycles instead of 6.
- The policy's compare is built from hand-placed CCU2C cells. Simulation and lint use a model of the
  cell written here, proven equal to yosys's cell model by `unit-policy-proof`, not against the
  device. `hs_policy_chain.sv` also declares the cell's interface for synthesis, the one file with a
  second module.
- A double error in the ports' verdict queue now drops the frame with ECC at the take, and a single
  error there is counted twice, at the queue and at the take.
- The datapath takes a packet at most every 4 cycles, which the arbiter's feeder keeps (one every 8
  at most); a simulation check stops the run otherwise.
- The SDRAM bank heads' parity failures are reloaded but no longer counted.
- The aging walk's slice buffer takes 8 block RAMs for 64 words of 72 bits, because its four-word
  writes are split across memories. Only 4 of the device's 208 block RAMs are left.
- The register bus's own copy of the configuration is in SECDED block RAM. A double error there is
  counted and raises the alarm, and the voted copies keep their last good value until the word is
  written again. An upset of its transfer register delays that group by one round, a few
  microseconds.
- The flow engine testbench holds the time tick at 0, so expiry is not covered there, and it
  instantiates only the channel-0 engine. Its context-table error cases cover two of the arbiter's
  seven tables, and the double error only in check bits, so data used as read after a double error
  in data bits is not checked. It starts the arbiter's RAMs at zero, as the device does; with random
  contents the arbiter read words it had not written since reset, which was not followed up.
- An uncorrectable word in the arbiter's context tables is counted and raises the alarm, but the
  arbiter goes on with the word as read.
- The reference model still drops a packet with ECC when an uncorrectable read is met in an
  alias or undo step, where the specification now gives TABLE_FULL as the flow engine does. No
  CI case reaches that step.
- The flow arbiter's recent-record lookup tries one candidate chosen by an 8-bit key fold, so a
  fold collision (one in 256 within a window) costs a read.
- The counter pre-counters are not triplicated, and neither is the register that carries the PHY
  reset wait's next count, so an upset there changes the 10 ms wait once.
- `flow/check_regions.py` was seen to fail on its planted faults by hand, on the trial netlist.
  CI has no placed netlist to run it on, so `make fpga-checks` does not include it.
- The hash key and NAT addresses reach the receive clock as single registers refreshed from the
  voted source, so an upset there lasts until the next refresh (a few cycles).
- The Verilator testbench cannot see unknown values, so X checks rely on the Icarus run.
- 270 of the 1,771 three-bit address mismatches of the beat code decode as a corrected data error.
  This is inherent to the specified code.
- The LFE5U-85F has 156 multipliers; the design uses 4, one for each flood guard.
- `undo_behind_packet_chain` does not reach the order in which an undo step meets a packet of the
  primary's flow holding the row: with the testbench's tick held at 0, the later packet writes
  nothing and releases the row at once. The same mend is reached by `undo_behind_reply_first_packet`.
- The arbiter's `source_busy` and `source_held` are single flip-flops, so an upset there can still
  change a request between its two header words.
- A packet to a NAT port that takes the alias row before the alias step is written is a first packet
  of its own key, whose entry the alias then overwrites. The interface leaves this order free; the
  flow engine testbench judges that packet's verdict alone, and the top-level testbench has no case
  for it.
- The top-level scoreboard matches egress frames to ingress frames by content, so identical frames
  in flight can be credited to the wrong arrival. The cases that drop frames for age give each frame
  its own IPv4 identification.
- The register bus ends a rule write when the policy raises `rule_ready` again, which relies on the
  policy holding it low until the write is done, as the specification's policy section now says. A
  bus reset in the first 120 ns or so after a RULE_* command's last bit may still lose that command;
  the interface does not say which outcome the supervisor then sees. There is no busy bit for rule
  operations; a refused one shows as STATUS bit 1 of the next transfer.
- The guard-rate read after a bus reset is safe only by its timing (a round trip of about 0.2 us
  against the 2.4 us of SPI bits before the next read), and no case covers it. Events still in a
  domain's pre-counters at its reset are lost, as the interface allows.
- The audit of clock crossings against one-sided resets in `runs/reset_crossings.md` was done by
  reading the RTL. Only the rule and counter handshakes were simulated with one end reset alone,
  and no case stops or glitches a clock.
- Under overload a frame withdrawn for its age just before the egress MAC is ready can let the other
  port go first once, and the crossbar's pick is one cycle old, so a port that starts asking in the
  cycle the MAC becomes ready can be passed over once. Neither changes the share over many frames.
- No case aims a receive-side reset at the window in which a committed frame's descriptor is still
  being pushed. Out-of-context timing of the crossbar was not run after its changes.
- The aging walk builds the reply key of an expiring translated flow from the engine's current
  NAT_ADDR. After a NAT_ADDR change it looks for older aliases under the new address, so their pair
  checks fail and both halves are deleted as a broken pair. Not covered by a case.
- The parser compares the destination address and an ARP request's target address with the NAT
  addresses byte by byte as the header passes, and its copy can reload in mid-frame. Ports disabled,
  NAT_ADDR rewritten and ports enabled again within one frame time could match a mix of the two
  addresses. Not tested.
- The flow domain's triplicated copy of CONTROL bit 0 and PAIR_INSIDE drives nothing since the
  engine takes both from the descriptor, but its flip-flops are kept. Its copy of NAT_ADDR now
  feeds only the aging walk's reply key.
- During the rebuild pass a slot with an error is read twice, without and then with the row lock,
  so the channel's corrected and uncorrectable counters and the walk's RAM events count it twice.
  Each such slot costs one more paced read, up to about 15 us under load, whose effect on the
  pass's length was not measured. The reference model's end-of-pass rebuild scrubs any slot that
  still holds an error, including an upset made behind the pass that the design leaves to the
  walk. `rebuild_scrub` covers one channel with no traffic.
- The rebuild pass reads only after 32 clk_flow cycles with no packet read in sight, or on the
  walk's slice credit. Its idle signal is a single flip-flop, so an upset can move one rebuild read.
  With WALK_CYCLES at its maximum there is no credit, and under unbroken load the pass waits for
  quiet. After a stall the ordinary walk can still run up to 128 slices back to back, and its reads
  go ahead of packet reads at the arbiter's source choice.
- A first packet now waits six cycles for its guard before the policy request. In
  `first_packets_line_rate +frames=1000` (long list) the worst latency rose from 12.21 us to
  17.50 us because other results queue behind the waiting handler.
- NAT_PORTS_TAKEN can read 32,256 for a few microseconds after a flow domain reset, until the pool
  is cleared, and after a double error in its counter word it reads 0 until the count next
  changes. Neither is covered by a case.
- After a double error a NAT pool word is rewritten as all taken with good check bits, so a later
  free hands one of its ports out again. The specification keeps its 64 ports taken until a rebuild
  pass, and so does the model. No case reaches it.
- `hs_async_fifo` asserts its other side's reset as soon as the synchronizer passes it, at any point
  of that side's clock cycle. The SDRAM intake can see `fifo_valid` fall mid-cycle for 2 to 3 cycles
  before its own reset, where the word is taken or not (both allowed) but its poison flag can be
  lost. The descriptor and verdict FIFOs use the same pattern.
- Only configuration runs the SDRAM's 200 us power-up wait. A board reset (`reset_n`) without
  reconfiguration closes the open rows and refreshes, but does not repeat it, which matters only if
  the SDRAM supply dropped. While PLL A is out of lock the 16-cycle wait before PRECHARGE ALL counts
  cycles of a clock of unknown frequency.
- `reset_sys_domain` (long list) fails before and after the reset mends: frames cut by the reset,
  two frames never settled, and each port's forward counter one short.
- `intake_reset_aligned` checks that the intake's reset and commit change only on clk_sys edges,
  so it accepts the mend made (both resets taken on clk_sys edges) and would refuse a mend that
  ignores commit instead. A reset landing exactly on an edge cannot be seen in simulation.
- The SDRAM model counts every refresh since initialization as credit, so a refresh gap is seen
  only when the credit runs out, not against each part's 64 ms rule directly.
- `arp_behind_first_packet` stops at the first assertion. The release window of
  `rxc_late_at_power_up` and the frames-per-change count of the MAC cases have not been seen to
  fail. The scoreboard applies EGRESS_MAP, HASH_KEY and CONTROL bit 0 when the write returns, so
  cases change them only with no frame in flight.
- The transmit side's testbench accepts any value held between a frame's commit and its first
  byte, so it shows whole values in order but not the exact read point. Its EGRESS_MAP check was
  never seen to fail, since that register was already read whole.
- A known-miss entry that passes is reported but does not fail the run. `flow/spec_clocks.py`
  pairs the specification's `rx_clk[p]` with the constraint file's `rgmii_rxc[p]` by a fixed map.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | design, one folder a unit (`common`, `port`, `sdram`, `flow`, `policy`, `guard`, `bus`, `top`) |
| `constr/` | LPF pin and clock constraints, written by `flow/pin_plan.py` |
| `flow/` | synthesis, place-and-route and netlist checks |
| `model/` | reference model (C++), Murphi protocol models, bank scheduler model |
| `tests/` | unit testbenches, top-level testbench, cases, planted bugs |
| `doc/` | specification, interface, design review |
| `runs/` | records of the runs that decided something |
