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
0.11, ecppack, Verilator 5.046, Icarus Verilog 13). `make test` runs, in order:

| Step | Target | What it checks |
|---|---|---|
| Lint | `lint` | Verilator `-Wall` over the whole design, no warning allowed |
| Reference model | `ref-check`, `reftest` | model formats against the RTL package, stress of table invariants, unit tests written from the specification |
| Unit testbenches | `unit`, `unit-sdram` | SECDED codes, TMR registers, synchronizers, crossing FIFO, configuration handshake, pointer link, flood guards, flow datapath, policy and the SAT proof of its compare, register bus, a port's verdict path and descriptor crossing, SDRAM channel |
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

Figures below come from commit e4d0282 (synthesis, packing and the test runs after the third
area round) unless a row names another record. Unit timing figures come from the out-of-context runs
recorded in `runs/`. The design is complete as RTL and runs end to end under the self-checking
testbench, but after three rounds of area work it still needs 128.8% of the device's LUT sites, so
the whole design has not been placed and no clock has a routed figure. Fitting the device is the
target that three rounds have now missed; its best figure and what limits it are in the first open
row. The main work left is area, then timing.

### Met

| Item | Result | Where |
|---|---|---|
| Specification, interface, review table | committed, 51 review rows | `doc/` |
| Murphi models of the flow engine's ordering protocol | both pass (message model 916,095 states in 42 s, pipeline model 3,373,506 states in 148 s), seven planted faults caught | `runs/murphi.md` |
| Bank scheduler cycle model, three mixes at 64-byte frames | bus use 58.3%, 63.2% and 47.7% against 70% usable | `runs/scheduler.md` |
| Reference model and its tests | 5,586 checks pass, 337,021 format and stress checks pass | `make reftest`, `make ref-check` |
| Unit testbenches | all pass (SECDED, TMR, synchronizers, FIFO, configuration, pointer link, guards, datapath, policy and its compare proof, register bus, port verdict path and descriptor crossing, SDRAM channel), and 49 planted faults are caught | `make unit unit-sdram unit-selftest` |
| Top-level testbench, CI set | 15 of 16 cases pass, the other is a listed miss | `make test-short-ci` |
| Whole-design synthesis | about 5 minutes on six processes, 104,944 LUT sites over the units, 947 triplicated registers (7,071 bits) found in three copies | `make synth`, `runs/pnr.md` |
| Flip-flops and block RAMs | 61,345 of 83,640 flip-flops (73.3%) and 204 of 208 block RAMs after packing | `make pack` |
| Pin plan | 191 ports placed, banks and I/O standards checked | `make pins`, `doc/interface.rst` |
| Planted bugs | 3 of 3 caught (pin standard, SECDED loop bound, ACK edge) | `make mutation` |
| Four-state reset check | passes at commit e4d0282, after three RAMs that are read before they are written (the NAT pool bitmap, the arbiter's lock key RAM and the receive rings) were given the zero start the device gives them. The check covers idle pins only: no SPI traffic, no frames, and it ends before the SDRAM power-up wait | `make test-four-state` (42 minutes, most of it the Icarus compile), `runs/four_state.md` |

### Open

| Item | State | Limited by |
|---|---|---|
| Fit on the LFE5U-85F | packed 107,752 TRELLIS_COMB (128.8%; 165.4% before this round, 221% before the first), missed by three area rounds | each flow arbiter is 21,200 LUT sites (plan 5,000), mostly its 32 context state machines, lock table and in-progress list with their voters, SECDED codecs and staging registers; the policy is 14,980 (plan 5,200) because eight lanes compare every rule with eight packets, 64 compares a cycle at half a carry cell a bit; a port is 5,070 (plan 4,000); the register bus 5,764 (plan 4,500), of which the triplicated configuration copies are 3,738 flip-flops and 1,246 voters. A stand-in probe shows that a design at 75% of the LUT sites routes without the floorplan but not in a working day with it, so the target for routing is well under 75%. Per-unit figures are in `runs/pnr.md` |
| Place and route, every clock, seeds | not run on the whole design, which does not fit. A probe at 66f9e5a with stand-in arbiters and policy (75%) went through `make pnr` with the floorplan in 4 hours: clk_sys 64.1 MHz, clk_flow 50.1 MHz, the receive clocks 81.3 to 94.5 MHz, clk_bus 51.1 MHz (meets 50), every copy in its region. Without the floorplan it routed in 43 minutes at 68.2, 53.0, 95.7 to 99.7 and 51.1 MHz. Routing is about three quarters of each worst path | `runs/pnr.md` |
| Floorplan of the triplicated copies | the script places every copy itself in bands two tiles wide, fixed. On the 75% probe the static placer finished in 10 minutes and `flow/check_regions.py` passed on the routed result, but the floorplan added 45% of wire and made routing eight times longer; router2 diverged. The flow arbiter's triplicated RAM copies are not placed in regions at all | `runs/pnr.md`, `runs/floorplan.md` |
| Unit timing alone (target a third over the clock) | datapath 122 MHz and guards 127 to 128 MHz meet 120 MHz; port clk_sys 125 to 136, rgmii_rxc 119 to 129 and clk_flow 128 to 131 MHz (seeds 1 and 3) against 165, 165 and 120; SDRAM channel clk_sys 144.6 MHz against 165, clk_flow 134.3 against 120; policy placement estimates 52.6 to 54.0 MHz; aging walk 57.9 MHz and NAT pool 74.9 MHz alone against 120; the arbiter 27.6 MHz alone before this round, not timed since | voted state fanning out to wide logic, routing 60% to 80% of each path; records in `runs/` |
| Flow engine unit testbench | with seed 1, 3,319 checks pass and 7 fail: one flow offered every 12 cycles is accepted every 20.4 cycles, a delete after an alias without room zeroes the slot and loses its bound, the walk does not give a slice up under that case's traffic, and in row_fairness_chain 29 packets of one flow overtake a waiting second flow. A run is repeatable for its seed (`UNIT_FLOW_SEED`, default 1) | `make unit-flow`, `runs/flow_engine_testbench.md` |
| Top-level testbench | one listed miss: in age_drop 20 frames took longer than 40 us port to port, the worst 40.644 us (the same at 66f9e5a) | `tests/cases/known_misses.list` |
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
