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
0.11, ecppack, Verilator 5.046, Icarus Verilog 13). `make test` runs the simulation steps below in
order, and synthesis with packing and the flow checks beside them in a second make whose output is
printed at the end:

| Step | Target | What it checks |
|---|---|---|
| Lint | `lint` | Verilator `-Wall` over the whole design, no warning allowed |
| Reference model | `ref-check`, `reftest` | model formats against the RTL package, stress of table invariants, unit tests written from the specification |
| Unit testbenches | `unit`, `unit-sdram` | SECDED codes, TMR registers, synchronizers, crossing FIFO, configuration handshake, pointer link, flood guards, flow datapath, policy and the SAT proof of its compare, register bus, a port's verdict path and descriptor crossing, SDRAM channel |
| Flow engine cases | `unit-flow-cases` | chosen cases of the flow engine testbench, started from a fresh table, with the failures listed in `tests/cases/flow_known_misses.list` reported as listed misses |
| Testbench models | `tb-selftest` | PHY, SDRAM and SPI models each fail on a planted fault |
| Top-level testbench | `test-short-ci` | short cases of the whole design against the reference model |
| Pins | `pins` | every top-level port placed, bank and I/O standard as planned |
| Planted bugs | `mutation` | each row of `tests/mutation/table.csv` is caught by its check |
| Synthesis and packing | `pack-ci` | whole design synthesized, TMR copies counted, packed for the LFE5U-85F; a design over the device's size is reported as a listed miss |
| Flow checks | `fpga-checks` | the pin, TMR, timing and utilisation checks each fail on a planted fault |

Longer runs are make targets outside CI: `make model` (Murphi protocol models), `make sched`
(bank scheduler cycle model), `make test-long`, `make test-four-state`, `make unit-flow`,
`make synth`, `make pack`, `make pnr` (whole-design place and route), `make bit`.

## Status

Figures below come from commit 9b36247 (the run of `make test` after the mends of the request hold,
step chaining, receive writer, crossbar and reset crossings) unless a row names another record or
commit. Unit timing figures come from the out-of-context runs
recorded in `runs/`. The design is complete as RTL and runs end to end under the self-checking
testbench, but after three rounds of area work it still needs 128.8% of the device's LUT sites, so
the whole design has not been placed and no clock has a routed figure. Fitting the device is the
target that three rounds have now missed; its best figure and what limits it are in the first open
row. The main work left is area, then timing.

### Met

| Item | Result | Where |
|---|---|---|
| Specification, interface, review table | committed, 51 review rows | `doc/` |
| Murphi models of the flow engine's ordering protocol | both pass at 9b36247 (message model 879,565 states in 38 s, pipeline model 3,373,506 states in 161 s, the one-row cut 945,118 in 52 s), seven planted faults caught | `runs/murphi.md` |
| Bank scheduler cycle model, three mixes at 64-byte frames | bus use 58.3%, 63.2% and 47.7% against 70% usable | `runs/scheduler.md` |
| Reference model and its tests | 5,586 checks pass, 337,021 format and stress checks pass | `make reftest`, `make ref-check` |
| Unit testbenches | all pass (SECDED, TMR, synchronizers, FIFO, configuration, pointer link, guards, datapath, policy and its compare proof, register bus, port verdict path and descriptor crossing, SDRAM channel), and 49 planted faults are caught | `make unit unit-sdram unit-selftest` |
| Top-level testbench, CI set | all 22 cases pass, among them frames at the 12-byte gap after short frames, runts and other dropped frames, two ports sharing one overloaded egress, and rule operations across flow and bus domain resets | `make test-short-ci`, `runs/port_defect_cases.md`, `runs/rule_reset_cases.md` |
| Flow engine defect cases in CI | read_issue_change, alias_behind_reply_first_packet and two_flows_one_row pass; the two undo cases are listed misses (see the known issues) | `make unit-flow-cases`, `runs/flow_defect_cases.md` |
| Whole-design synthesis | about 5 minutes on six processes, 105,094 LUT sites over the units, 965 triplicated registers (7,101 bits) found in three copies | `make synth`, `runs/pnr.md` |
| Flip-flops and block RAMs | 61,498 of 83,640 flip-flops (73.5%) and 204 of 208 block RAMs after packing | `make pack` |
| Pin plan | 191 ports placed, banks and I/O standards checked | `make pins`, `doc/interface.rst` |
| Planted bugs | 3 of 3 caught (pin standard, SECDED loop bound, ACK edge) | `make mutation` |
| Four-state reset check | passes at commit e4d0282, after three RAMs that are read before they are written (the NAT pool bitmap, the arbiter's lock key RAM and the receive rings) were given the zero start the device gives them. The check covers idle pins only: no SPI traffic, no frames, and it ends before the SDRAM power-up wait | `make test-four-state` (42 minutes, most of it the Icarus compile), `runs/four_state.md` |

### Open

| Item | State | Limited by |
|---|---|---|
| Fit on the LFE5U-85F | packed 107,887 TRELLIS_COMB (129.0%; 128.8% at e4d0282, 165.4% before the third area round, 221% before the first), missed by three area rounds | each flow arbiter is 21,297 LUT sites (plan 5,000), mostly its 32 context state machines, lock table and in-progress list with their voters, SECDED codecs and staging registers; the policy is 14,980 (plan 5,200) because eight lanes compare every rule with eight packets, 64 compares a cycle at half a carry cell a bit; a port is 5,070 (plan 4,000); the register bus 5,764 (plan 4,500), of which the triplicated configuration copies are 3,738 flip-flops and 1,246 voters. A stand-in probe shows that a design at 75% of the LUT sites routes without the floorplan but not in a working day with it, so the target for routing is well under 75%. Per-unit figures are in `runs/pnr.md` |
| Place and route, every clock, seeds | not run on the whole design, which does not fit. A probe at 66f9e5a with stand-in arbiters and policy (75%) went through `make pnr` with the floorplan in 4 hours: clk_sys 64.1 MHz, clk_flow 50.1 MHz, the receive clocks 81.3 to 94.5 MHz, clk_bus 51.1 MHz (meets 50), every copy in its region. Without the floorplan it routed in 43 minutes at 68.2, 53.0, 95.7 to 99.7 and 51.1 MHz. Routing is about three quarters of each worst path | `runs/pnr.md` |
| Floorplan of the triplicated copies | the script places every copy itself in bands two tiles wide, fixed. On the 75% probe the static placer finished in 10 minutes and `flow/check_regions.py` passed on the routed result, but the floorplan added 45% of wire and made routing eight times longer; router2 diverged. The flow arbiter's triplicated RAM copies are not placed in regions at all | `runs/pnr.md`, `runs/floorplan.md` |
| Unit timing alone (target a third over the clock) | datapath 122 MHz and guards 127 to 128 MHz meet 120 MHz; port clk_sys 125 to 136, rgmii_rxc 119 to 129 and clk_flow 128 to 131 MHz (seeds 1 and 3) against 165, 165 and 120; SDRAM channel clk_sys 144.6 MHz against 165, clk_flow 134.3 against 120; policy placement estimates 52.6 to 54.0 MHz; aging walk 57.9 MHz and NAT pool 74.9 MHz alone against 120; the arbiter 27.6 MHz alone before this round, not timed since | voted state fanning out to wide logic, routing 60% to 80% of each path; records in `runs/` |
| Flow engine unit testbench | with seed 1 at da6a29b (the arbiter mends, before the four new cases were merged), 3,319 checks pass and 7 fail, the same as on 25b48cc: one flow offered every 12 cycles is accepted every 20.4 cycles, the undo step after an alias without room writes the deleted primary as zeros with its bound, where a delete clears the entry type alone, the walk does not give a slice up under that case's traffic, and in row_fairness_chain 29 packets of one flow overtake a waiting second flow. A run is repeatable for its seed (`UNIT_FLOW_SEED`, default 1) | `make unit-flow`, `runs/flow_engine_testbench.md` |
| Whole flow engine run with the new cases | not seen to its end: a run takes about 75 minutes on a loaded machine, most of it two rebuild passes, and `make unit-flow-selftest` was not run after the new expectations were added | `runs/flow_defect_cases.md` |
| Release runs | not done: long Verilator runs at the stated rates, line coverage, the upset campaign on the netlist, smoke test on the netlist, four seeds, bitstream | fit first |
| Hold timing | unchecked: nextpnr-ecp5 has no hold analysis | |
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
- The flow arbiter's undo step writes the deleted primary as an all-zero record that keeps only its
  bound, where the specification's delete clears the entry type alone. The slot is empty either way,
  but its other fields differ from the model, so `undo_behind_packet_chain` and
  `undo_behind_reply_first_packet` fail on the table compare (listed in
  `tests/cases/flow_known_misses.list`), as do alias_no_room and alias_full_chained_packet in
  `make unit-flow`. Their own expectations (every packet dropped with TABLE_FULL, the primary gone,
  the port free again) pass.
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
  being pushed. Out-of-context timing of the port and the crossbar was not run after their changes.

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
