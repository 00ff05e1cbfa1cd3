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
| Unit testbenches | `unit`, `unit-sdram` | SECDED codes, TMR registers, synchronizers, crossing FIFO, configuration handshake, pointer link, flood guards, flow datapath, policy, register bus, SDRAM channel |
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

Figures below come from commit e1577e9 (synthesis, packing and the test runs of the merged area
work) unless a row names another record. Unit timing figures come from the out-of-context runs
recorded in `runs/`. The design is complete as RTL and runs end to end under the self-checking
testbench, but after a round of area work on every unit it still needs 165.4% of the device's LUT
sites, so no clock has a routed figure. The main work left is area, then timing.

### Met

| Item | Result | Where |
|---|---|---|
| Specification, interface, review table | committed, 47 review rows | `doc/` |
| Murphi models of the flow engine's ordering protocol | both pass (message model 916,095 states in 42 s, pipeline model 3,373,506 states in 148 s), seven planted faults caught | `runs/murphi.md` |
| Bank scheduler cycle model, three mixes at 64-byte frames | bus use 58.3%, 63.2% and 47.7% against 70% usable | `runs/scheduler.md` |
| Reference model and its tests | 5,586 checks pass, 337,021 format and stress checks pass | `make reftest`, `make ref-check` |
| Unit testbenches | all pass (SECDED, TMR, synchronizers, FIFO, configuration, pointer link, guards, datapath, policy, register bus, SDRAM channel), and 47 planted faults are caught | `make unit unit-sdram unit-selftest` |
| Top-level testbench, CI set | 15 of 16 cases pass, the other is a listed miss | `make test-short-ci` |
| Whole-design synthesis | about 4 minutes on four processes, 803 triplicated registers (9,802 bits) found in three copies | `make synth`, `runs/pnr.md` |
| Flip-flops | 76,289 of 83,640 (91.2%) after packing, down from 124,568 | `make pack` |
| Pin plan | 191 ports placed, banks and I/O standards checked | `make pins`, `doc/interface.rst` |
| Planted bugs | 3 of 3 caught (pin standard, SECDED loop bound, ACK edge) | `make mutation` |

### Open

| Item | State | Limited by |
|---|---|---|
| Fit on the LFE5U-85F | packed 138,363 TRELLIS_COMB (165.4%, was 221%), block RAMs 160 of 208 | each flow arbiter is 29,300 LUT sites (plan 5,000), mostly its 2,116 triplicated bits with voters and compares, SECDED decoders and 64-bit staging registers; the policy is 17,682 (plan 5,200) because eight lanes compare every rule with eight packets, 64 compares a cycle; every triplicated bit costs about 1.5 LUTs. Per-unit figures are in `runs/pnr.md` |
| Place and route, every clock, seeds | not run on the whole design, which does not fit. Trials with stand-in arbiters and policy (88% of the LUT sites) place, and neither router1 nor router2 got near a legal routing of them | `runs/pnr.md` |
| Floorplan of the triplicated copies | the script now places every copy itself in bands two tiles wide, fixed, before the placer starts. On the 88% trial the static placer then finishes in 15.3 min (23.0 min without the floorplan) at 52% more wirelength, and `flow/check_regions.py`, run by `make pnr`, failed on the trial only on the 18 copies of `regbus.phy_reset_wait`, whose adder fed all three copies so the packer put them into one carry chain's slices (fixed in the RTL since, not yet placed again). HeAP fails on the fixed carry chains | `runs/floorplan.md`; nothing routed |
| Unit timing alone (target a third over the clock) | datapath 128 MHz and guards 136 to 141 MHz meet 120 MHz; port clk_sys 124.8, rgmii_rxc 119.1 and clk_flow 123.2 MHz after the area work (one seed; 127 to 149 before) against 165, 165 and 120; SDRAM channel clk_sys 132 to 145 MHz against 165, clk_flow 131 to 139 against 120; policy does not route alone (placement estimates 55 to 56 MHz); aging walk 57.9 MHz and NAT pool 64.8 MHz alone against 120; the arbiter after its rework 27.6 MHz alone (20.5 MHz before) | voted state fanning out to wide logic, routing 60% to 80% of each path; records in `runs/` |
| Flow engine unit testbench | with seed 1, 3,307 checks pass and 7 fail: one flow offered every 12 cycles is accepted every 20.4 cycles, a delete after an alias without room zeroes the slot and loses its bound, the walk does not give a slice up under that case's traffic, and in row_fairness_chain 3 packets of one flow overtake a waiting second flow. A run is repeatable for its seed (`UNIT_FLOW_SEED`, default 1) | `make unit-flow`, `runs/flow_engine_testbench.md` |
| Top-level testbench | one listed miss: in age_drop one frame took 40.030 us port to port against 40 us (40.014 us before the ring pointers crossed by handshake, commit d4ad732) | `tests/cases/known_misses.list` |
| Four-state reset check | fails: the alarm pin is unknown from 6 us after reset. The counter block's flagged events are unknown from then on. Two sources were found: the bus domain's RAM events are unknown because the configuration store's block RAM is read before it is written (unknown in simulation, zero in the device), and one flow-domain pre-counter holds an unknown count from an unknown event soon after reset, whose source was not found | `make test-four-state` (10 minutes in Icarus) |
| Release runs | not done: long Verilator runs at the stated rates, line coverage, the upset campaign on the netlist, smoke test on the netlist, four seeds, bitstream | fit first |
| Hold timing | unchecked: nextpnr-ecp5 has no hold analysis | |
| Clock crossings in routed delays | `flow/check_timing.py` lists them from a routed report; none exists yet | fit |
| Fallback image and flash layout | specified, not built | |
| RST-rate statistic of the flood guard | not started: due after the first release, and the second multiplier slot is kept free for it | |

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
- Voters count disagreements between copies 0 and 1 only, so an upset of copy 2 is masked but not
  counted.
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
- The flow engine uses 6 block RAMs against 4 in the specification, and its recent-record lookup
  tries one candidate chosen by a 16-bit key fold, so a fold collision costs a read.
- The counter pre-counters are not triplicated, and neither is the register that carries the PHY
  reset wait's next count, so an upset there changes the 10 ms wait once.
- `flow/check_regions.py` was seen to fail on its planted faults by hand, on the trial netlist.
  CI has no placed netlist to run it on, so `make fpga-checks` does not include it.
- The hash key and NAT addresses reach the receive clock as single registers refreshed from the
  voted source, so an upset there lasts until the next refresh (a few cycles).
- The Verilator testbench cannot see unknown values, so X checks rely on the Icarus run.
- 270 of the 1,771 three-bit address mismatches of the beat code decode as a corrected data error.
  This is inherent to the specified code.
- The LFE5U-85F has 156 multipliers; the design uses 8, the flood guards' own.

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
